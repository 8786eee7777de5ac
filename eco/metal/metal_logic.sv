module metal_logic (
  // status copy
  input  logic        status_valid,
  input  logic        status_seen,
  input  logic        locked,
  input  logic        anchored,
  input  logic        sweep_number_0,

  // register writes
  input  logic        write_pending,
  input  logic [3:0]  write_index,
  input  logic        hwdata_6,

  // register reads
  output logic        read_status_6,
  output logic        read_enable_6,

  // interrupt
  output logic        irq_term,

  // the change's registers
  input  logic        locked_previous,
  input  logic        sweep_previous,
  input  logic        lock_lost,
  input  logic        lock_lost_enable,
  output logic        locked_previous_next,
  output logic        sweep_previous_next,
  output logic        lock_lost_next,
  output logic        lock_lost_enable_next
);

  logic set;
  logic clear;
  logic write_enable;

  assign locked_previous_next = locked;
  assign sweep_previous_next = sweep_number_0;

  assign set = status_seen && status_valid && locked_previous && !locked && anchored
               && (sweep_number_0 == sweep_previous);
  assign clear = write_pending && (write_index == 4'd12) && hwdata_6;
  assign lock_lost_next = (lock_lost && !clear) || set;

  assign write_enable = write_pending && (write_index == 4'd13);
  assign lock_lost_enable_next = write_enable ? hwdata_6 : lock_lost_enable;

  // the base's kept AND-OR ahead of hrdata_q[6] takes the read values of bit 6 on its tied inputs, and
  // its kept OR ahead of irq_q the interrupt term
  assign read_status_6 = lock_lost_next;
  assign read_enable_6 = lock_lost_enable_next;
  assign irq_term = lock_lost && lock_lost_enable;

endmodule
