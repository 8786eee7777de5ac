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
  input  logic        read_irq_status,
  input  logic        read_irq_enable,
  input  logic        hrdata_6_base,
  output logic        hrdata_6_next,

  // interrupt
  input  logic        irq_base,
  output logic        irq_next,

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

  // bit 6 of an IRQ_STATUS or IRQ_ENABLE read is 0 in the base netlist, so the new bit is ORed in behind
  // the base's kept read strobes
  assign hrdata_6_next = hrdata_6_base || (read_irq_status && lock_lost_next) || (read_irq_enable && lock_lost_enable_next);

  assign irq_next = irq_base || (lock_lost && lock_lost_enable);

endmodule
