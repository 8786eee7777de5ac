module eco_logic (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        write_clk,

  // register file
  input  logic [5:0]  hwdata,
  input  logic        write_loop_ctrl,
  input  logic [2:0]  regs_phase,
  input  logic        hsel,
  input  logic        htrans,
  input  logic        hready,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,
  input  logic [5:0]  hrdata_base,
  output logic [5:0]  hrdata_next,

  // settings bridge
  input  logic        settings_request,
  input  logic        settings_acknowledge,
  input  logic        held_load_base,
  output logic        held_load,
  input  logic        settings_load,

  // tracking loop
  input  logic        locked,
  input  logic        anchored,
  input  logic        error_valid,
  input  logic [21:0] error_partial,
  output logic        error_valid_pass,
  output logic        point_mark,

  // fifo writer
  input  logic        result_item_valid,
  input  logic        result_gap_valid,
  input  logic [1:0]  result_kind,
  input  logic        result_mark,
  input  logic        gap_open,
  input  logic        gap_open_next,
  input  logic [1:0]  buffer_tail,
  input  logic        overflow,
  output logic        overflow_or_mark,
  input  logic [3:0]  type_bit30_base,
  input  logic [3:0]  type_bit29_base,
  output logic [3:0]  type_bit30,
  output logic [3:0]  type_bit29
);

  // threshold field of LOOP_CTRL, clocked by register writes like its neighbours
  logic [5:0] guard_threshold_q;
  logic [5:0] guard_threshold_next;
  logic       read_loop_ctrl;

  assign guard_threshold_next = write_loop_ctrl ? hwdata : guard_threshold_q;

  always_ff @(posedge write_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      guard_threshold_q <= '0;
    end else begin
      guard_threshold_q <= guard_threshold_next;
    end
  end

  // bits 29:24 of a LOOP_CTRL read are 0 in the base netlist, so the field is ORed in
  assign read_loop_ctrl = (regs_phase == 3'd0) && hsel && htrans && hready && !hwrite && (hsize == 3'd2) && (haddr == 12'h008);
  assign hrdata_next = hrdata_base | ({6{read_loop_ctrl}} & guard_threshold_next);

  // settings handshake: the field joins the compare that starts a transfer, and its held copy and
  // acquisition copy load with the other fields
  logic [5:0] held_q;
  logic [5:0] settings_q;
  logic       changed;

  assign changed = guard_threshold_q != held_q;
  assign held_load = held_load_base || ((settings_request == settings_acknowledge) && changed);

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      held_q <= '0;
    end else if (held_load) begin
      held_q <= guard_threshold_q;
    end
  end

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      settings_q <= '0;
    end else if (settings_load) begin
      settings_q <= held_q;
    end
  end

  // guard
  logic guard_pass;

  loop_guard u_guard (
    .clk           (clk_acq),
    .rst_n         (rst_acq_n),
    .threshold     (settings_q),
    .locked        (locked),
    .anchored      (anchored),
    .crossing      (error_valid),
    .error         (error_partial),
    .crossing_pass (error_valid_pass),
    .invalid       (point_mark)
  );

  // invalid spans
  // A marked point is refused like one behind an overflow, and the gap record that closes its span
  // is written with type 5 instead of 3. That record is queued exactly when the open gap closes,
  // which is read from the gap flag's next state because point_write's path is already the
  // writer's longest.
  logic       is_point;
  logic       gap_push;
  logic       gap_invalid_q;
  logic [3:0] retype;

  assign is_point = (result_item_valid || result_gap_valid) && (result_kind == 2'd0);
  assign gap_push = gap_open && !gap_open_next;
  assign overflow_or_mark = overflow || result_mark;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      gap_invalid_q <= 1'b0;
    end else begin
      gap_invalid_q <= (is_point && result_mark) || (gap_invalid_q && !gap_push);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign retype[i] = gap_push && gap_invalid_q && (buffer_tail == 2'(i));
    assign type_bit30[i] = type_bit30_base[i] || retype[i];
    assign type_bit29[i] = type_bit29_base[i] && !retype[i];
  end

endmodule
