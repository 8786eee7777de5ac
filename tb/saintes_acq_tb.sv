`timescale 1ns/1ps

// port B reads of each two-port bank: 0 to 7 the sample banks, 8 the axis bank
package bank_reads;
  int count [0:8];
endpackage

module saintes_acq_tb;

  localparam int MAX_STIM    = 262144;
  localparam int MAX_REGS    = 1024;
  localparam int MAX_POINTS  = 131072;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_SWEEPS  = 4096;
  localparam int MAX_XFERS   = 256;

  // register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_LOOP_CTRL    = 12'h008;
  localparam logic [11:0] REG_D_INIT       = 12'h00C;
  localparam logic [11:0] REG_T_INIT       = 12'h010;
  localparam logic [11:0] REG_REF_OFFSET   = 12'h014;
  localparam logic [11:0] REG_LOCK_CTRL    = 12'h018;
  localparam logic [11:0] REG_LINE_CTRL    = 12'h01C;
  localparam logic [11:0] REG_SWEEP_POINTS = 12'h020;
  localparam logic [11:0] REG_STATUS       = 12'h024;
  localparam logic [11:0] REG_PERIOD       = 12'h028;
  localparam logic [11:0] REG_DROPS        = 12'h02C;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h034;
  localparam logic [11:0] COEF_WINDOW      = 12'h100;
  localparam logic [11:0] LINE_WINDOW      = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5341_0001;

  // inputs change a little after the rising edge, so that no edge sees them change
  localparam real DRIVE_DELAY_NS = 0.5;

  // the first clk_fab edge after rst_fab_n rises at which a master may start a transfer
  localparam int FAB_FIRST_EDGE = 3;

  // transfer kinds and responses
  localparam int XFER_OURS  = 0;
  localparam int XFER_IDLE  = 1;
  localparam int XFER_BUSY  = 2;
  localparam int XFER_OTHER = 3;
  localparam int RESP_OKAY   = 0;
  localparam int RESP_ERROR  = 1;
  localparam int RESP_EITHER = 2;

  // record types
  localparam int REC_START = 1;
  localparam int REC_LINE  = 2;
  localparam int REC_GAP   = 3;
  localparam int REC_END   = 4;

  // ports
  logic          clk_acq = 1'b0;
  logic          clk_fab = 1'b0;
  logic          rst_acq_n = 1'b1;
  logic          rst_fab_n = 1'b1;
  logic [119:0]  adc_data = '0;
  logic          adc_valid = 1'b0;
  logic          sweep_start = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = 3'd0;
  logic [3:0]    ahb_hprot = 4'd0;
  logic          ahb_hmastlock = 1'b0;
  wire           ahb_hready;
  logic [31:0]   ahb_hwdata = '0;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [127:0]  drain_data;
  wire           drain_kind;
  wire           drain_valid;
  logic          drain_ready = 1'b0;
  wire           irq;
  logic [159:0]  pt_in = '0;
  wire  [159:0]  pt_out;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  // another slave's data phase drives hready through the bus multiplexer
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  saintes_acq dut (
    .clk_acq       (clk_acq),
    .rst_acq_n     (rst_acq_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .sweep_start   (sweep_start),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .drain_data    (drain_data),
    .drain_kind    (drain_kind),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .irq           (irq),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string case_dir;
  int    seed;
  real   acq_period;
  real   fab_period;
  real   fab_phase;
  bit    run_lossy;
  bit    run_skips;
  bit    run_resets;
  bit    run_transfers;

  // errors
  int errors;
  int errors_shown;

  function automatic void fail(string message);
    errors++;
    errors_shown++;
    if (errors_shown <= 40)
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  // case files
  logic [31:0]  meta       [0:7];
  logic [43:0]  reg_writes [0:MAX_REGS-1];
  logic [123:0] stim       [0:MAX_STIM-1];
  logic [171:0] exp_points [0:MAX_POINTS-1];
  logic [127:0] exp_records[0:MAX_RECORDS-1];

  int stim_cycles;
  int reg_count;
  int point_count;
  int record_count;
  int model_sweeps;
  int ms_rec_first [0:MAX_SWEEPS-1];
  int ms_rec_count [0:MAX_SWEEPS-1];
  int ms_pt_first  [0:MAX_SWEEPS-1];
  int ms_pt_count  [0:MAX_SWEEPS-1];
  int ms_anchor_gap[0:MAX_SWEEPS-1];
  int ms_sweep_number[0:MAX_SWEEPS-1];

  function automatic int record_type(logic [127:0] record);
    return int'(record[31:28]);
  endfunction

  function automatic int record_sweep(logic [127:0] record);
    return int'(record[27:16]);
  endfunction

  task automatic load_case();
    int ms;
    int sweep_number;
    logic [127:0] record;

    case_dir = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "meta.hex"}, meta);
    stim_cycles  = int'(meta[0]);
    reg_count    = int'(meta[1]);
    point_count  = int'(meta[2]);
    record_count = int'(meta[3]);
    if (meta[6] === 32'hFFFF_FFFF || meta[0] === 32'hFFFF_FFFF)
      $fatal(1, "BENCH FAIL %s: meta.hex of case %s is short or missing", test_name, case_name);
    if (meta[7] !== 32'hFFFF_FFFF)
      $fatal(1, "BENCH FAIL %s: meta.hex of case %s has more lines than expected", test_name, case_name);
    if (stim_cycles <= 0 || stim_cycles > MAX_STIM || reg_count > MAX_REGS
        || point_count > MAX_POINTS || record_count > MAX_RECORDS)
      $fatal(1, "BENCH FAIL %s: case %s exceeds the bench's arrays", test_name, case_name);

    for (int i = 0; i < MAX_REGS; i++)
      reg_writes[i] = {44{1'b1}};
    $readmemh({case_dir, "regs.hex"}, reg_writes);
    // the line after the last counted one must stay unwritten
    stim[stim_cycles - 1] = '1;
    stim[stim_cycles] = '1;
    exp_points[point_count == 0 ? 0 : point_count - 1] = '1;
    exp_points[point_count] = '1;
    exp_records[record_count == 0 ? 0 : record_count - 1] = '1;
    exp_records[record_count] = '1;
    $readmemh({case_dir, "stim.hex"}, stim);
    $readmemh({case_dir, "points.hex"}, exp_points);
    $readmemh({case_dir, "records.hex"}, exp_records);
    if (stim[stim_cycles - 1] === '1 || stim[stim_cycles] !== '1)
      $fatal(1, "BENCH FAIL %s: stim.hex of case %s does not have %0d lines", test_name, case_name, stim_cycles);
    if ((point_count > 0 && exp_points[point_count - 1] === '1) || exp_points[point_count] !== '1)
      $fatal(1, "BENCH FAIL %s: points.hex of case %s does not have %0d lines", test_name, case_name, point_count);
    if ((record_count > 0 && exp_records[record_count - 1] === '1) || exp_records[record_count] !== '1)
      $fatal(1, "BENCH FAIL %s: records.hex of case %s does not have %0d lines", test_name, case_name, record_count);

    // every counted line must have been read
    for (int i = 0; i < reg_count; i++)
      if (reg_writes[i] === {44{1'b1}})
        $fatal(1, "BENCH FAIL %s: regs.hex of case %s has fewer lines than meta says", test_name, case_name);
    if (reg_count < MAX_REGS && reg_writes[reg_count] !== {44{1'b1}})
      $fatal(1, "BENCH FAIL %s: regs.hex of case %s has more lines than meta says", test_name, case_name);

    // model sweeps from the start records
    model_sweeps = 0;
    for (int r = 0; r < record_count; r++) begin
      record = exp_records[r];
      if (record_type(record) < REC_START || record_type(record) > REC_END)
        $fatal(1, "BENCH FAIL %s: records.hex line %0d has type %0d", test_name, r, record_type(record));
      if (record_type(record) == REC_START) begin
        if (model_sweeps == MAX_SWEEPS)
          $fatal(1, "BENCH FAIL %s: too many sweeps in case %s", test_name, case_name);
        ms_rec_first[model_sweeps] = r;
        ms_rec_count[model_sweeps] = 0;
        ms_pt_first[model_sweeps] = 0;
        ms_pt_count[model_sweeps] = 0;
        ms_anchor_gap[model_sweeps] = 0;
        ms_sweep_number[model_sweeps] = record_sweep(record);
        model_sweeps++;
      end
      if (model_sweeps == 0)
        $fatal(1, "BENCH FAIL %s: records.hex does not begin with a start record", test_name);
      ms = model_sweeps - 1;
      if (record_sweep(record) != ms_sweep_number[ms])
        $fatal(1, "BENCH FAIL %s: records.hex line %0d names sweep %0d inside sweep %0d",
               test_name, r, record_sweep(record), ms_sweep_number[ms]);
      ms_rec_count[ms]++;
      if (record_type(record) == REC_GAP && record[63:32] == 32'd0)
        ms_anchor_gap[ms] += int'(record[95:64]);
    end

    // model points by sweep, in grid order
    ms = 0;
    for (int p = 0; p < point_count; p++) begin
      sweep_number = int'(exp_points[p][171:160]);
      while (ms < model_sweeps && ms_sweep_number[ms] != sweep_number)
        ms++;
      if (ms == model_sweeps)
        $fatal(1, "BENCH FAIL %s: points.hex line %0d names sweep %0d with no start record",
               test_name, p, sweep_number);
      if (ms_pt_count[ms] == 0)
        ms_pt_first[ms] = p;
      else if (exp_points[p][159:128] <= exp_points[p-1][159:128])
        $fatal(1, "BENCH FAIL %s: points.hex line %0d is out of grid order", test_name, p);
      ms_pt_count[ms]++;
    end

    $display("case %s: %0d cycles, %0d writes, %0d points, %0d records, %0d sweeps",
             case_name, stim_cycles, reg_count, point_count, record_count, model_sweeps);
  endtask

  // clocks
  task automatic run_acq_clock();
    forever begin
      #(acq_period / 2.0) clk_acq = ~clk_acq;
    end
  endtask

  task automatic run_fab_clock();
    #(fab_phase);
    forever begin
      #(fab_period / 2.0) clk_fab = ~clk_fab;
    end
  endtask

  // random helpers
  function automatic logic [159:0] random160();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [119:0] random120();
    return {$urandom(), $urandom(), $urandom(), $urandom()} >> 8;
  endfunction

  // reset state as seen by the monitors
  bit   checks_on;
  int   acq_reset_count;
  int   fab_reset_count;
  real  acq_reset_asserted_ns;
  real  acq_reset_released_ns;
  real  fab_reset_released_ns;

  // outputs are judged at the falling edge, where they hold what the next rising edge sees
  logic         s_hreadyout;
  logic         s_hresp;
  logic [31:0]  s_hrdata;
  logic         s_hready;

  always @(negedge clk_fab) begin
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    s_hready = ahb_hready;
  end

  // pass-through and scan
  logic [159:0] pt_history [0:1];
  int           pt_depth;

  always @(negedge clk_fab) begin
    if (checks_on && pt_depth >= 2 && pt_out !== pt_history[1])
      fail($sformatf("pt_out %h, expected pt_in of two cycles earlier %h", pt_out, pt_history[1]));
    if (checks_on && $isunknown(scan_out))
      fail($sformatf("scan_out %h unknown in functional mode", scan_out));
    pt_in = random160();
    scan_in = 8'($urandom());
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    if (pt_depth < 2)
      pt_depth++;
  end

  // outside shift, scan_out follows the last register of its chain
  always @(negedge clk_acq) begin
    if (checks_on && $isunknown(scan_out))
      fail($sformatf("scan_out %h unknown in functional mode", scan_out));
  end

  // AHB-Lite master
  // one array per field, since Icarus cannot write a member of an array of structs
  int          xfer_kind        [0:MAX_XFERS-1];
  bit          xfer_write       [0:MAX_XFERS-1];
  logic [31:0] xfer_addr        [0:MAX_XFERS-1];
  logic [2:0]  xfer_size        [0:MAX_XFERS-1];
  logic [31:0] xfer_wdata       [0:MAX_XFERS-1];
  int          xfer_expect_resp [0:MAX_XFERS-1];
  logic [31:0] xfer_read_mask   [0:MAX_XFERS-1];
  logic [31:0] xfer_read_value  [0:MAX_XFERS-1];
  int          xfer_min_waits   [0:MAX_XFERS-1];
  int          xfer_max_waits   [0:MAX_XFERS-1];
  int          xfer_other_waits [0:MAX_XFERS-1];
  logic [31:0] xfer_rdata       [0:MAX_XFERS-1];
  int          xfer_resp        [0:MAX_XFERS-1];
  int          xfer_waits       [0:MAX_XFERS-1];
  bit          xfer_aborted     [0:MAX_XFERS-1];
  int          xfer_count;
  bit          ahb_busy;
  int          ahb_accesses;
  bit          ahb_slave_active;

  // software copy of the registers
  logic [31:0] reg_shadow [0:13];
  logic [63:0] coef_rows  [0:63];
  bit          coef_known [0:63];
  bit          acq_ready_seen;
  int          irq_clears;
  logic [5:0]  irq_enable_copy;
  int          irq_enable_age;

  function automatic logic [31:0] rw_mask(logic [11:0] offset);
    case (offset)
      REG_CTRL:         return 32'h0000_0003;
      REG_LOOP_CTRL:    return 32'h00FF_1F1F;
      REG_D_INIT:       return 32'h0FFF_FFFF;
      REG_T_INIT:       return 32'h03FF_FFFF;
      REG_REF_OFFSET:   return 32'h0000_0FFF;
      REG_LOCK_CTRL:    return 32'h0000_0F3F;
      REG_LINE_CTRL:    return 32'h00FF_0FFF;
      REG_SWEEP_POINTS: return 32'hFFFF_FFFF;
      REG_IRQ_ENABLE:   return 32'h0000_003F;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] offset);
    case (offset)
      REG_ID:        return ID_VALUE;
      REG_LOOP_CTRL: return 32'h0004_0402;
      REG_T_INIT:    return 32'h0008_0000;
      REG_LOCK_CTRL: return 32'h0000_0408;
      REG_LINE_CTRL: return 32'h0004_0000;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_rw(logic [11:0] offset);
    return rw_mask(offset) != 32'd0;
  endfunction

  function automatic bit is_window(logic [11:0] offset);
    return (offset >= COEF_WINDOW && offset < COEF_WINDOW + 12'h200) || (offset >= LINE_WINDOW && offset < LINE_WINDOW + 12'h200);
  endfunction

  function automatic logic [31:0] random_upper(logic [11:0] offset);
    return {20'($urandom()), offset};
  endfunction

  task automatic drive_address(int index);
    ahb_hburst <= 3'($urandom());
    ahb_hprot <= 4'($urandom());
    ahb_hmastlock <= 1'($urandom());
    case (xfer_kind[index])
      XFER_OURS: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
      end
      XFER_IDLE: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b00;
      end
      XFER_BUSY: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b01;
      end
      default: begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b10;
      end
    endcase
    ahb_haddr <= xfer_addr[index];
    ahb_hwrite <= xfer_write[index];
    ahb_hsize <= xfer_size[index];
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'($urandom());
    ahb_htrans <= 2'b00;
    ahb_haddr <= $urandom();
    ahb_hwrite <= 1'($urandom());
    ahb_hsize <= 3'd2;
    ahb_hburst <= 3'($urandom());
    ahb_hprot <= 4'($urandom());
    ahb_hmastlock <= 1'b0;
  endtask

  // one process runs every sequence, so that callers stay small
  int ahb_requests;
  int ahb_completions;
  bit ahb_request_now;

  task automatic ahb_run(bit start_now = 1'b0);
    int ticket;

    ahb_requests++;
    ticket = ahb_requests;
    ahb_request_now = start_now;
    wait (ahb_completions == ticket);
  endtask

  initial begin
    ahb_requests = 0;
    ahb_completions = 0;
    forever begin
      wait (ahb_requests != ahb_completions);
      ahb_execute(ahb_request_now);
      ahb_completions++;
    end
  end

  task automatic ahb_lock();
    while (ahb_busy)
      @(posedge clk_fab);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  function automatic string xfer_text(int index);
    string kind;
    string direction;

    kind = xfer_kind[index] == XFER_OURS ? "" : (xfer_kind[index] == XFER_IDLE ? "IDLE" : "BUSY");
    direction = xfer_write[index] ? "write" : "read";
    return $sformatf("%s %s 0x%03h size %0d", kind, direction, xfer_addr[index][11:0], xfer_size[index]);
  endfunction

  // ends the response of one transfer and checks it against its expectation
  task automatic finish_xfer(int index, bit saw_error_cycle);
    xfer_rdata[index] = s_hrdata;
    xfer_resp[index] = int'(s_hresp);
    if (xfer_kind[index] == XFER_OTHER) begin
      if (s_hresp !== 1'b0 || s_hreadyout !== 1'b1)
        fail($sformatf("slave answers another slave's transfer (hresp %b hreadyout %b)", s_hresp, s_hreadyout));
    end else begin
      if (saw_error_cycle && s_hresp !== 1'b1)
        fail($sformatf("%s: ERROR response has only its first cycle", xfer_text(index)));
      if (!saw_error_cycle && s_hresp === 1'b1)
        fail($sformatf("%s: ERROR response of one cycle", xfer_text(index)));
      if (s_hresp === 1'b1) begin
        if (xfer_expect_resp[index] == RESP_OKAY)
          fail($sformatf("%s: ERROR response, expected OKAY", xfer_text(index)));
      end else if (s_hresp === 1'b0) begin
        if (xfer_expect_resp[index] == RESP_ERROR)
          fail($sformatf("%s: OKAY response, expected ERROR", xfer_text(index)));
        if (xfer_waits[index] < xfer_min_waits[index] || xfer_waits[index] > xfer_max_waits[index])
          fail($sformatf("%s: %0d wait states, expected %0d to %0d", xfer_text(index), xfer_waits[index],
                         xfer_min_waits[index], xfer_max_waits[index]));
        if (xfer_kind[index] == XFER_OURS && !xfer_write[index]
            && ((s_hrdata ^ xfer_read_value[index]) & xfer_read_mask[index]) !== 32'd0)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", xfer_text(index),
                         s_hrdata, xfer_read_value[index], xfer_read_mask[index]));
      end else begin
        fail($sformatf("%s: hresp unknown", xfer_text(index)));
      end
    end
  endtask

  // runs transfers 0 .. xfer_count-1 as one pipelined sequence
  task automatic ahb_execute(bit start_now = 1'b0);
    int address_index;
    int data_index;
    bit error_cycle;
    int other_left;
    int fab_resets;
    int stalls;

    fab_resets = fab_reset_count;
    for (int i = 0; i < xfer_count; i++) begin
      xfer_waits[i] = 0;
      xfer_aborted[i] = 1'b0;
      xfer_resp[i] = -1;
    end
    if (xfer_count == 0)
      return;
    if (!start_now) begin
      @(posedge clk_fab);
      #(DRIVE_DELAY_NS);
    end
    address_index = 0;
    stalls = 0;
    data_index = -1;
    error_cycle = 1'b0;
    other_left = 0;
    drive_address(0);
    ahb_slave_active = 1'b1;

    while (address_index < xfer_count || data_index >= 0) begin
      @(posedge clk_fab);
      #(DRIVE_DELAY_NS);
      if (fab_reset_count != fab_resets || !rst_fab_n) begin
        for (int i = 0; i < xfer_count; i++)
          if (xfer_resp[i] < 0)
            xfer_aborted[i] = 1'b1;
        break;
      end

      // response cycle of the transfer in its data phase
      if (data_index >= 0 && xfer_kind[data_index] != XFER_OTHER && s_hreadyout === 1'b0) begin
        if (error_cycle)
          fail($sformatf("%s: wait state after the first ERROR cycle", xfer_text(data_index)));
        if (s_hresp === 1'b1)
          error_cycle = 1'b1;
        else
          xfer_waits[data_index]++;
        if (xfer_waits[data_index] > 200) begin
          fail($sformatf("%s: no response after 200 cycles", xfer_text(data_index)));
          for (int i = 0; i < xfer_count; i++)
            if (xfer_resp[i] < 0)
              xfer_aborted[i] = 1'b1;
          break;
        end
      end

      if (data_index >= 0 && xfer_kind[data_index] == XFER_OTHER) begin
        if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0)
          fail($sformatf("slave not idle during another slave's wait state (hreadyout %b hresp %b)",
                         s_hreadyout, s_hresp));
        if (other_left > 0)
          other_left--;
        other_ready <= (other_left == 0);
      end

      stalls = s_hready === 1'b1 ? 0 : stalls + 1;
      if (stalls > 250) begin
        fail("hready held low for 250 cycles");
        for (int i = 0; i < xfer_count; i++)
          if (xfer_resp[i] < 0)
            xfer_aborted[i] = 1'b1;
        break;
      end

      if (s_hready === 1'b1) begin
        if (data_index >= 0)
          finish_xfer(data_index, error_cycle);
        error_cycle = 1'b0;
        data_index = -1;
        other_phase <= 1'b0;
        other_ready <= 1'b1;
        if (address_index < xfer_count) begin
          data_index = address_index;
          address_index++;
          ahb_hwdata <= xfer_write[data_index] ? xfer_wdata[data_index] : $urandom();
          if (xfer_kind[data_index] == XFER_OTHER) begin
            other_phase <= 1'b1;
            other_left = xfer_other_waits[data_index];
            other_ready <= (other_left == 0);
          end
        end
        if (address_index < xfer_count)
          drive_address(address_index);
        else
          drive_idle();
      end
    end

    if (fab_reset_count != fab_resets || !rst_fab_n) begin
      drive_idle();
      other_phase <= 1'b0;
      other_ready <= 1'b1;
    end
    ahb_slave_active = 1'b0;
    ahb_accesses += xfer_count;
  endtask

  function automatic void add_xfer(int kind, bit write, logic [11:0] offset, logic [31:0] wdata,
                                   int expect_resp, logic [31:0] read_mask, logic [31:0] read_value,
                                   int min_waits, int max_waits);
    xfer_kind[xfer_count] = kind;
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = random_upper(offset);
    xfer_size[xfer_count] = 3'd2;
    xfer_wdata[xfer_count] = wdata;
    xfer_expect_resp[xfer_count] = expect_resp;
    xfer_read_mask[xfer_count] = read_mask;
    xfer_read_value[xfer_count] = read_value;
    xfer_min_waits[xfer_count] = min_waits;
    xfer_max_waits[xfer_count] = max_waits;
    xfer_other_waits[xfer_count] = 0;
    xfer_rdata[xfer_count] = '0;
    xfer_resp[xfer_count] = -1;
    xfer_waits[xfer_count] = 0;
    xfer_aborted[xfer_count] = 1'b0;
    xfer_count++;
  endfunction

  // window accesses cross to clk_acq, so they take wait states
  function automatic void add_access(bit write, logic [11:0] offset, logic [31:0] wdata,
                                     int expect_resp, logic [31:0] read_mask, logic [31:0] read_value);
    if (is_window(offset) && expect_resp == RESP_OKAY)
      add_xfer(XFER_OURS, write, offset, wdata, expect_resp, read_mask, read_value, 1, 60);
    else if (is_window(offset))
      add_xfer(XFER_OURS, write, offset, wdata, expect_resp, read_mask, read_value, 0, 60);
    else
      add_xfer(XFER_OURS, write, offset, wdata, expect_resp, read_mask, read_value, 0, 0);
  endfunction

  function automatic int shadow_index(logic [11:0] offset);
    return int'(offset[7:2]);
  endfunction

  function automatic void shadow_write(logic [11:0] offset, logic [31:0] data);
    int row;

    if (is_rw(offset))
      reg_shadow[shadow_index(offset)] = data & rw_mask(offset);
    if (offset == REG_IRQ_ENABLE) begin
      irq_enable_copy = data[5:0];
      irq_enable_age = 0;
    end
    if (offset == REG_IRQ_STATUS)
      irq_clears++;
    if (offset >= COEF_WINDOW && offset < COEF_WINDOW + 12'h200) begin
      row = int'(offset - COEF_WINDOW) >> 3;
      if (offset[2])
        coef_rows[row][63:32] = data;
      else
        coef_rows[row][31:0] = data;
      coef_known[row] = 1'b1;
    end
  endfunction

  // single register accesses, served by one process
  int          reg_requests;
  int          reg_completions;
  bit          reg_op_write;
  logic [11:0] reg_op_offset;
  logic [31:0] reg_op_data;
  int          reg_op_expect;
  logic [31:0] reg_op_mask;
  logic [31:0] reg_op_value;
  logic [31:0] reg_op_rdata;
  int          reg_op_resp;

  task automatic reg_access(bit write, logic [11:0] offset, logic [31:0] data, int expect_resp,
                            logic [31:0] mask, logic [31:0] value);
    int ticket;

    while (reg_requests != reg_completions)
      @(posedge clk_fab);
    reg_op_write = write;
    reg_op_offset = offset;
    reg_op_data = data;
    reg_op_expect = expect_resp;
    reg_op_mask = mask;
    reg_op_value = value;
    reg_requests++;
    ticket = reg_requests;
    wait (reg_completions == ticket);
  endtask

  initial begin
    reg_requests = 0;
    reg_completions = 0;
    forever begin
      wait (reg_requests != reg_completions);
      ahb_lock();
      xfer_count = 0;
      add_access(reg_op_write, reg_op_offset, reg_op_data, reg_op_expect, reg_op_mask, reg_op_value);
      ahb_run();
      reg_op_rdata = xfer_rdata[0];
      reg_op_resp = xfer_aborted[0] ? -1 : xfer_resp[0];
      if (reg_op_write && reg_op_resp == 0)
        shadow_write(reg_op_offset, reg_op_data);
      ahb_unlock();
      reg_completions++;
    end
  end

  task automatic reg_write(logic [11:0] offset, logic [31:0] data, int expect_resp = RESP_OKAY);
    reg_access(1'b1, offset, data, expect_resp, 32'd0, 32'd0);
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] data, output int resp,
                          input int expect_resp = RESP_OKAY, input logic [31:0] mask = 32'd0,
                          input logic [31:0] value = 32'd0);
    reg_access(1'b0, offset, 32'd0, expect_resp, mask, value);
    data = reg_op_rdata;
    resp = reg_op_resp;
  endtask

  task automatic reg_check(logic [11:0] offset, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    int resp;

    reg_read(offset, data, resp, RESP_OKAY, mask, value);
  endtask

  // expected value of a readable register from the software copy
  function automatic logic [31:0] shadow_value(logic [11:0] offset);
    if (offset == REG_ID)
      return ID_VALUE;
    return reg_shadow[shadow_index(offset)];
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 14; i++)
      reg_shadow[i] = reset_value(12'(i * 4));
    irq_enable_copy = 6'd0;
    irq_enable_age = 0;
    acq_ready_seen = 1'b0;
  endfunction

  // reads every register and compares it with its reset value
  task automatic check_reset_values(bit first_cycle, bit acq_fields);
    logic [11:0] offset;

    ahb_lock();
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b0, REG_PERIOD, 32'd0, RESP_EITHER, acq_fields ? 32'hFFFF_FFFF : 32'd0, 32'd0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_DROPS, 32'd0, RESP_EITHER, acq_fields ? 32'hFFFF_FFFF : 32'd0, 32'd0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_STATUS, 32'd0, RESP_EITHER, acq_fields ? 32'hFFFF_FFFE : 32'd0, 32'd0, 0, 0);
    for (int i = 0; i < 14; i++) begin
      offset = 12'(i * 4);
      if (offset != REG_STATUS && offset != REG_PERIOD && offset != REG_DROPS)
        add_xfer(XFER_OURS, 1'b0, offset, 32'd0, RESP_OKAY, 32'hFFFF_FFFF, reset_value(offset), 0, 0);
    end
    if (first_cycle)
      fab_hold_off();
    ahb_run(first_cycle);
    ahb_unlock();
  endtask

  // polls STATUS until ACQ_READY; window accesses before it must end with ERROR
  task automatic wait_acq_ready(int limit_cycles = 4000);
    logic [31:0] data;
    int resp;
    int row;
    int polls;
    bit window_okay;

    polls = 0;
    forever begin
      row = $urandom_range(63);
      window_okay = 1'b0;
      if (coef_known[row]) begin
        ahb_lock();
        xfer_count = 0;
        add_xfer(XFER_OURS, 1'b0, 12'(COEF_WINDOW + 8 * row), 32'd0, RESP_EITHER, 32'hFFFF_FFFF,
                 coef_rows[row][31:0], 0, 60);
        ahb_run();
        window_okay = xfer_resp[0] == 0 && !xfer_aborted[0];
        if (!xfer_aborted[0] && xfer_resp[0] == 1 && xfer_waits[0] > 0)
          fail("window access before ACQ_READY has wait states before its ERROR");
        ahb_unlock();
      end
      reg_read(REG_STATUS, data, resp, RESP_EITHER);
      if (resp == 0 && data[0] === 1'b1)
        break;
      if (window_okay)
        fail("window access got OKAY while STATUS.ACQ_READY still reads 0");
      polls++;
      if (polls * 16 > limit_cycles) begin
        fail("STATUS.ACQ_READY does not rise");
        break;
      end
    end
    acq_ready_seen = 1'b1;
  endtask

  // performs the case's register writes, optionally without the coefficient window
  task automatic write_case_registers(bit with_window);
    for (int i = 0; i < reg_count; i++) begin
      if (with_window || !is_window(reg_writes[i][43:32]))
        reg_write(reg_writes[i][43:32], reg_writes[i][31:0]);
    end
  endtask

  // reads back every known coefficient row
  task automatic check_coefficients(int rows);
    int row;

    for (int n = 0; n < rows; n++) begin
      row = rows >= 64 ? n : $urandom_range(63);
      if (coef_known[row]) begin
        ahb_lock();
        xfer_count = 0;
        add_access(1'b0, 12'(COEF_WINDOW + 8 * row), 32'd0, RESP_OKAY, 32'hFFFF_FFFF, coef_rows[row][31:0]);
        add_access(1'b0, 12'(COEF_WINDOW + 8 * row + 4), 32'd0, RESP_OKAY, 32'hFFFF_FFFF, coef_rows[row][63:32]);
        ahb_run();
        ahb_unlock();
      end
    end
  endtask

  // stimulus
  bit  stim_running;
  int  stim_line;
  int  stim_valid_samples;
  int  stim_stop_at;

  task automatic play_stimulus(int first_line, int last_line);
    stim_line = first_line;
    stim_running = 1'b1;
    stim_valid_samples = 0;
    for (int i = first_line; i < last_line; i++) begin
      @(posedge clk_acq);
      #(DRIVE_DELAY_NS);
      if (stim_stop_at >= 0 && i >= stim_stop_at)
        break;
      stim_line = i;
      adc_data <= stim[i][119:0];
      adc_valid <= stim[i][120];
      sweep_start <= stim[i][121];
      if (stim[i][120])
        stim_valid_samples++;
    end
    @(posedge clk_acq);
    #(DRIVE_DELAY_NS);
    adc_valid <= 1'b0;
    sweep_start <= 1'b0;
    adc_data <= random120();
    stim_running = 1'b0;
  endtask

  // random traffic, with a triangle on the interferometer so that crossings come regularly
  bit  traffic_quiet;
  bit  traffic_starts;
  int  traffic_period;
  int  traffic_phase;
  int  traffic_countdown;
  int  traffic_dip;
  int  traffic_since_dip;
  bit  pulse_request;
  real pulse_edge_ns;

  function automatic logic [119:0] traffic_sample();
    logic [119:0] sample;
    int half;
    int position;
    int level;

    sample = random120();
    half = traffic_period / 2;
    position = traffic_phase % traffic_period;
    if (position < half)
      level = -1600 + 3200 * position / half;
    else
      level = 1600 - 3200 * (position - half) / half;
    level += int'($urandom_range(40)) - 20;
    sample[107:96] = 12'(level);
    if (traffic_dip == 0 && $urandom_range(99) < 2)
      traffic_dip = 3 + $urandom_range(12);
    if (traffic_dip > 0) begin
      sample[119:108] = 12'(-400 - int'($urandom_range(600)));
      traffic_dip--;
      traffic_since_dip = 0;
    end else begin
      sample[119:108] = 12'(1200 + int'($urandom_range(200)));
      traffic_since_dip++;
    end
    return sample;
  endfunction

  // one cycle of traffic, with random inputs during an acquisition reset, which must ignore them
  task automatic drive_traffic();
    bit valid;
    bit start;

    start = 1'b0;
    if (!rst_acq_n) begin
      valid = 1'($urandom());
      start = $urandom_range(9) == 0;
    end else if (traffic_quiet) begin
      valid = 1'b0;
    end else begin
      valid = $urandom_range(99) < 92;
      if (traffic_countdown > 0)
        traffic_countdown--;
      // a line record follows its run by 20 cycles, and the specification does not order it
      // against a start that comes meanwhile, so starts keep clear of the gas cell's dips
      if (traffic_starts && traffic_countdown == 0 && traffic_dip == 0 && traffic_since_dip > 60) begin
        start = 1'b1;
        traffic_countdown = 90 + $urandom_range(300);
      end
    end
    if (pulse_request && rst_acq_n && rst_fab_n) begin
      start = 1'b1;
      pulse_request = 1'b0;
      pulse_edge_ns = $realtime - DRIVE_DELAY_NS + acq_period;
    end
    adc_data <= valid ? traffic_sample() : random120();
    adc_valid <= valid;
    sweep_start <= start;
    if (valid)
      traffic_phase++;
  endtask

  // traffic until a reset ends, then the case from its first line in the first cycle after the
  // reset, waiting before its sweep start until the block has been checked and set up again
  bit stim_release;
  bit stim_hold;
  bit stim_probe;
  int stim_hold_line;
  int stim_last_line;

  task automatic play_across_reset();
    int probes;

    stim_running = 1'b1;
    forever begin
      @(posedge clk_acq or posedge stim_release);
      if (!stim_release)
        #(DRIVE_DELAY_NS);
      if (stim_release)
        break;
      drive_traffic();
    end

    probes = 0;
    for (int i = 0; i < stim_last_line; i++) begin
      if (i > 0) begin
        @(posedge clk_acq);
        #(DRIVE_DELAY_NS);
      end
      // a start while the settings are at their reset values must not be taken
      while (i == stim_hold_line && stim_hold) begin
        adc_data <= random120();
        adc_valid <= 1'b0;
        sweep_start <= stim_probe && probes % 8 == 0;
        probes++;
        @(posedge clk_acq);
        #(DRIVE_DELAY_NS);
      end
      stim_line = i;
      adc_data <= stim[i][119:0];
      adc_valid <= stim[i][120];
      sweep_start <= stim[i][121] || (stim_probe && i < stim_hold_line && i % 2 == 1);
    end
    @(posedge clk_acq);
    #(DRIVE_DELAY_NS);
    adc_valid <= 1'b0;
    sweep_start <= 1'b0;
    adc_data <= random120();
    stim_running = 1'b0;
  endtask

  // drain monitor
  int   drain_policy;
  int   ready_percent;
  bit   drain_hold_low;

  int   session;
  bit   session_strict;
  bit   session_free;
  bit   session_model_stamps;
  bit   session_base_known;
  int   sweep_base;
  int   beats_sent;
  int   prev_sweep_dut;
  bit   sweep_open;
  int   sweep_dut;
  int   sweep_ms;
  int   next_ms;
  int unsigned grid;
  int   sweep_points;
  int   sweeps_done;
  int   sweeps_abandoned;
  int   last_line_ms;
  int   total_points;
  int   total_records;
  int   end_records;
  longint gap_total;
  longint anchor_gap_total;
  int   line_records_seen;
  int   line_records_expected;
  bit   beats_outside_session;
  real  last_beat_ns;

  logic [127:0] beat_data  [$];
  bit           beat_kind  [$];
  int unsigned  beat_grid  [$];
  real          beat_time  [$];
  real          point_time [$];

  bit           last_offered;
  bit           last_taken;
  logic [127:0] last_data;
  logic         last_kind;
  int           last_fab_resets;
  bit           acq_reset_window;
  int           acq_reset_edges;
  logic [63:0]  line_rows_sent;
  logic [63:0]  line_words [0:63];
  int           queue_dropped_count;

  // rules of the bench's own scenarios and of the cases that are judged by rules
  bit           run_queue;
  int           queue_gap_points;
  bit           scene_late_lines;
  int           scene_skipped;
  logic [31:0]  scene_t_init [0:4095];
  logic [31:0]  scene_used [0:4095];
  bit           scene_ended [0:4095];
  bit           scene_anchored [0:4095];

  function automatic string beat_text(int index);
    return $sformatf("beat at %0.3f ns (sweep %0d, %s)", beat_time[index], sweep_dut,
                     beat_kind[index] ? $sformatf("record type %0d", record_type(beat_data[index]))
                                      : $sformatf("point of grid %0d", beat_grid[index]));
  endfunction

  function automatic int find_point(int ms, int unsigned grid_index);
    int low;
    int high;
    int middle;

    low = ms_pt_first[ms];
    high = ms_pt_first[ms] + ms_pt_count[ms] - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (exp_points[middle][159:128] == grid_index)
        return middle;
      if (exp_points[middle][159:128] < grid_index)
        low = middle + 1;
      else
        high = middle - 1;
    end
    return -1;
  endfunction

  function automatic bit same_record(logic [127:0] seen, logic [127:0] expected);
    return seen[31:28] == expected[31:28] && seen[15:0] == expected[15:0] && seen[95:32] == expected[95:32];
  endfunction

  // compares the buffered sweep with model sweep ms and returns the number of mismatches
  function automatic int compare_sweep(int ms, bit strict, bit complete, bit verbose);
    int mismatches;
    int record_index;
    int point_index;
    int point_end;
    int first_record;
    int index;
    logic [127:0] seen;
    logic [127:0] expected;
    bit found;

    mismatches = 0;
    record_index = 0;
    first_record = ms_rec_first[ms];
    point_index = ms_pt_first[ms];
    point_end = ms_pt_first[ms] + ms_pt_count[ms];

    for (int b = 0; b < beat_data.size() && (verbose || mismatches == 0); b++) begin
      seen = beat_data[b];
      if (beat_kind[b]) begin
        if (strict) begin
          if (record_index >= ms_rec_count[ms]) begin
            mismatches++;
            if (verbose && mismatches == 1)
              fail($sformatf("%s: %h, model sweep %0d has no further record", beat_text(b), seen, ms));
          end else begin
            expected = exp_records[first_record + record_index];
            if (!same_record(seen, expected)
                || (session_model_stamps && record_type(expected) != REC_LINE && seen[127:96] != expected[127:96])) begin
              mismatches++;
              if (verbose && mismatches == 1)
                fail($sformatf("%s: %h, expected record %0d of the model %h", beat_text(b), seen,
                               first_record + record_index, expected));
            end
            if (record_type(expected) == REC_GAP)
              while (point_index < point_end
                     && exp_points[point_index][159:128] - expected[63:32] < expected[95:64])
                point_index++;
            record_index++;
          end
        end else begin
          found = 1'b1;
          case (record_type(seen))
            REC_START: begin
              expected = exp_records[first_record];
              found = same_record(seen, expected);
            end
            REC_LINE: begin
              found = 1'b0;
              for (int r = first_record; r < first_record + ms_rec_count[ms]; r++)
                if (record_type(exp_records[r]) == REC_LINE && seen[95:32] == exp_records[r][95:32]) begin
                  found = 1'b1;
                  expected = exp_records[r];
                end
              if (!found)
                expected = '0;
            end
            REC_END: begin
              expected = exp_records[first_record + ms_rec_count[ms] - 1];
              found = record_type(expected) == REC_END && seen[63:32] == expected[63:32];
            end
            default: begin
              expected = '0;
            end
          endcase
          if (!found) begin
            mismatches++;
            if (verbose && mismatches == 1)
              fail($sformatf("%s: %h does not match model sweep %0d (%h)", beat_text(b), seen, ms, expected));
          end
        end
      end else begin
        if (strict) begin
          if (point_index >= point_end) begin
            mismatches++;
            if (verbose && mismatches == 1)
              fail($sformatf("%s: model sweep %0d has no further point", beat_text(b), ms));
          end else if (exp_points[point_index][159:128] != beat_grid[b]
                       || exp_points[point_index][127:0] != seen) begin
            mismatches++;
            if (verbose && mismatches == 1)
              fail($sformatf("%s: %h, expected grid %0d %h", beat_text(b), seen,
                             exp_points[point_index][159:128], exp_points[point_index][127:0]));
          end
          point_index++;
        end else begin
          index = find_point(ms, beat_grid[b]);
          if (index < 0 || exp_points[index][127:0] != seen) begin
            mismatches++;
            if (verbose && mismatches == 1)
              fail($sformatf("%s: %h, the model has %s", beat_text(b), seen,
                             index < 0 ? string'("no point there") : $sformatf("%h", exp_points[index][127:0])));
          end
        end
      end
    end

    if (strict && complete && mismatches == 0) begin
      if (record_index != ms_rec_count[ms]) begin
        mismatches++;
        if (verbose)
          fail($sformatf("sweep %0d ended after %0d of the model's %0d records", sweep_dut, record_index,
                         ms_rec_count[ms]));
      end
      if (point_index != point_end) begin
        mismatches++;
        if (verbose)
          fail($sformatf("sweep %0d ended with %0d of the model's points still expected", sweep_dut,
                         point_end - point_index));
      end
    end
    return mismatches;
  endfunction

  // checks the buffered sweep when it ends or is cut off by a reset
  function automatic void close_sweep(bit complete);
    int chosen;

    int first;
    int last;
    bit verbose;

    // with skipped sweeps the first model sweep that matches is taken, else the mismatch is shown
    chosen = -1;
    first = run_skips ? next_ms : sweep_ms;
    last = run_skips ? model_sweeps : sweep_ms + 1;
    if (!session_free && (first < 0 || first >= model_sweeps))
      fail($sformatf("sweep %0d has no model sweep to match", sweep_dut));
    else if (!session_free)
      for (int ms = first; ms <= last && chosen < 0; ms++) begin
        verbose = !run_skips || ms == last;
        if (compare_sweep(verbose && run_skips ? first : ms, run_skips ? 1'b0 : session_strict, complete, verbose) == 0
            || !run_skips)
          chosen = ms;
        if (verbose && run_skips)
          ms = last;
      end
    if (chosen >= 0 && run_skips)
      next_ms = chosen + 1;
    if (chosen >= 0) begin
      anchor_gap_total += ms_anchor_gap[chosen];
      for (int r = ms_rec_first[chosen]; r < ms_rec_first[chosen] + ms_rec_count[chosen]; r++)
        if (record_type(exp_records[r]) == REC_LINE) begin
          line_records_expected++;
          last_line_ms = chosen;
        end
    end
    if (complete)
      sweeps_done++;
    else
      sweeps_abandoned++;
    sweep_open = 1'b0;
    beat_data.delete();
    beat_kind.delete();
    beat_grid.delete();
    beat_time.delete();
  endfunction

  // a new stream after a reset
  function automatic void begin_session(bit strict, bit model_stamps, bit base_known);
    session++;
    session_strict = strict;
    session_model_stamps = model_stamps;
    session_base_known = base_known;
    session_free = 1'b0;
    sweep_base = 0;
    beats_sent = 0;
    prev_sweep_dut = -1;
    next_ms = 0;
    point_time.delete();
  endfunction

  bit end_close;

  // lines of a sweep are numbered from 0 in the order they are recorded
  int line_next [0:4095];

  function automatic void check_line_number(logic [127:0] record);
    int sweep;

    sweep = record_sweep(record);
    if (record[15:0] != 16'(line_next[sweep]))
      fail($sformatf("line record numbered %0d in sweep %0d after %0d recorded lines", record[15:0], sweep,
                     line_next[sweep]));
    line_next[sweep] = int'(record[15:0]) + 1;
    if (record[15:0] < 16'd64)
      line_words[record[5:0]] = record[95:32];
  endfunction

  function automatic void take_record(logic [127:0] record);
    int kind;

    kind = record_type(record);
    total_records++;
    if (record[127:96] != 32'(beats_sent))
      fail($sformatf("record type %0d stamped %0d after %0d sample beats", kind, record[127:96], beats_sent));

    // the line record of a run that ended just before a take follows the next start record
    if (kind == REC_LINE && scene_late_lines
        && record_sweep(record) == (sweep_open ? (sweep_dut + 4095) % 4096 : prev_sweep_dut)) begin
      line_records_seen++;
      check_line_number(record);
      return;
    end

    if (kind == REC_START) begin
      if (!session_base_known) begin
        sweep_base = record_sweep(record);
        session_base_known = 1'b1;
      end else if (prev_sweep_dut < 0 ? record_sweep(record) != sweep_base
                                       : record_sweep(record) != ((prev_sweep_dut + 1) % 4096)) begin
        fail($sformatf("start record of sweep %0d after sweep %0d", record_sweep(record), prev_sweep_dut));
      end
      if (record[15:0] != 16'd0 || record[63:32] != 32'd0)
        fail($sformatf("start record %h has non-zero fields", record));
      line_next[record_sweep(record)] = 0;
      scene_t_init[record_sweep(record)] = record[95:64];
      scene_ended[record_sweep(record)] = 1'b0;
      sweep_open = 1'b1;
      sweep_dut = record_sweep(record);
      prev_sweep_dut = sweep_dut;
      sweep_ms = (sweep_dut - sweep_base + 4096) % 4096;
      grid = 0;
      sweep_points = 0;
    end else if (!sweep_open) begin
      fail($sformatf("record %h outside a sweep", record));
      return;
    end else if (record_sweep(record) != sweep_dut) begin
      fail($sformatf("record %h names sweep %0d inside sweep %0d", record, record_sweep(record), sweep_dut));
    end

    beat_data.push_back(record);
    beat_kind.push_back(1'b1);
    beat_grid.push_back(grid);
    beat_time.push_back($realtime);

    case (kind)
      REC_START: begin
      end
      REC_LINE: begin
        line_records_seen++;
        if (record[15:0] < 16'd64)
          line_rows_sent[record[5:0]] = 1'b1;
        check_line_number(record);
      end
      REC_GAP: begin
        if (record[63:32] != grid)
          fail($sformatf("gap record from grid %0d where the next grid index is %0d", record[63:32], grid));
        if (record[95:64] == 32'd0 || record[15:0] != 16'd0)
          fail($sformatf("gap record %h", record));
        if (scene_skipped > 0 && (record[63:32] != 32'd0 || record[95:64] != 32'(scene_skipped)))
          fail($sformatf("sweep %0d: gap record of %0d points from grid %0d, where the anchor skipped %0d from grid 0",
                         sweep_dut, record[95:64], record[63:32], scene_skipped));
        if (run_queue && record[63:32] != 32'd0) begin
          queue_gap_points += int'(record[95:64]);
          if (record[95:64] != 32'd1)
            fail($sformatf("gap of %0d points from grid %0d with the queue full, where only an event that finds it full is dropped",
                           record[95:64], record[63:32]));
        end
        if (run_lossy)
          check_hysteresis(record);
        grid = record[63:32] + record[95:64];
        gap_total += record[95:64];
      end
      REC_END: begin
        if (record[63:32] != grid)
          fail($sformatf("end record of sweep %0d says %0d grid indices used, points and gaps account for %0d",
                         sweep_dut, record[63:32], grid));
        if (record[95:64] != 32'(sweep_points))
          fail($sformatf("end record of sweep %0d says %0d points written, %0d were sent", sweep_dut,
                         record[95:64], sweep_points));
        if (record[15:0] != 16'd0)
          fail($sformatf("end record %h", record));
        scene_used[sweep_dut] = record[63:32];
        scene_ended[sweep_dut] = 1'b1;
        end_records++;
        end_close = 1'b1;
      end
      default: begin
        fail($sformatf("record of type %0d: %h", kind, record));
      end
    endcase
  endfunction

  function automatic void take_point(logic [127:0] data);
    total_points++;
    point_time.push_back($realtime);
    if (!sweep_open) begin
      fail($sformatf("sample beat %h outside a sweep", data));
      beats_sent++;
      return;
    end
    beat_data.push_back(data);
    beat_kind.push_back(1'b0);
    beat_grid.push_back(grid);
    beat_time.push_back($realtime);
    grid++;
    sweep_points++;
    beats_sent++;
  endfunction

  // an overflow gap must last until the FIFO has drained to half full
  real acq_points_per_ns;

  function automatic void check_hysteresis(logic [127:0] record);
    int stamp;
    real drained_ns;
    real least;

    stamp = int'(record[127:96]);
    if (stamp < 1100 || record[63:32] == 32'd0 || acq_points_per_ns <= 0.0)
      return;
    if (point_time.size() < stamp - 520)
      return;
    drained_ns = point_time[stamp - 530] - point_time[stamp - 1010];
    least = 0.5 * drained_ns * acq_points_per_ns;
    if (real'(record[95:64]) < least)
      fail($sformatf("overflow gap of %0d points at grid %0d; the FIFO drained 480 points over %0.1f ns meanwhile",
                     record[95:64], record[63:32], drained_ns));
  endfunction

  // requests to the drain monitor, which alone closes sweeps
  localparam int REQ_SESSION  = 1;
  localparam int REQ_CLOSE    = 2;
  localparam int REQ_COMPLETE = 3;
  localparam int REQ_REPLAY   = 4;
  localparam int REQ_FREE     = 5;

  int stream_request;
  bit request_strict;
  bit request_stamps;
  bit request_base;

  // drain, sampled at the falling edge before the rising edge that transfers
  bit force_ready;
  bit single_beat;
  real single_beat_ns;
  bit expect_empty;
  bit sweep_done_seen;
  int sweep_done_age;

  // bank reads against the beats sent; a reset empties the drain and starts the count again
  localparam int POINTS_AHEAD  = 8;
  localparam int RECORDS_AHEAD = 8;

  int point_beats;
  int record_beats;
  int point_beats_base;
  int record_beats_base;
  int bank_reads_base [0:8];
  bit bank_reads_failed = 1'b0;

  function automatic int points_read_unsent();
    return (bank_reads::count[0] - bank_reads_base[0]) - (point_beats - point_beats_base);
  endfunction

  function automatic int words_read_unsent();
    return (bank_reads::count[8] - bank_reads_base[8]) - 4 * (record_beats - record_beats_base);
  endfunction

  function automatic void check_bank_reads(bit transfer);
    int points;
    int words;

    // a beat offered through rst_acq_n alone was read before the reset
    if (!checks_on || !rst_acq_n || !rst_fab_n) begin
      for (int bank = 0; bank <= 8; bank++)
        bank_reads_base[bank] = bank_reads::count[bank];
      point_beats_base = point_beats + int'(drain_valid === 1'b1 && !transfer && drain_kind === 1'b0);
      record_beats_base = record_beats + int'(drain_valid === 1'b1 && !transfer && drain_kind === 1'b1);
      return;
    end
    if (bank_reads_failed)
      return;

    points = points_read_unsent();
    words = words_read_unsent();
    for (int bank = 1; bank < 8; bank++)
      if (bank_reads::count[bank] - bank_reads_base[bank] != bank_reads::count[0] - bank_reads_base[0]) begin
        fail($sformatf("sample bank %0d read %0d times, bank 0 %0d times", bank,
                       bank_reads::count[bank] - bank_reads_base[bank], bank_reads::count[0] - bank_reads_base[0]));
        bank_reads_failed = 1'b1;
      end
    if (points < 0 || points > POINTS_AHEAD) begin
      fail($sformatf("sample banks read %0d times more than points sent", points));
      bank_reads_failed = 1'b1;
    end
    if (words < 0 || words > 4 * RECORDS_AHEAD) begin
      fail($sformatf("axis bank read %0d times more than four words per record sent", words));
      bank_reads_failed = 1'b1;
    end
  endfunction

  always @(negedge clk_fab) begin
    bit close_now;
    bit close_complete;
    bit transfer;
    int last;

    // ready for the coming rising edge
    case (drain_policy)
      0: drain_ready = 1'b1;
      1: drain_ready = !drain_hold_low && ($urandom_range(99) < ready_percent);
      default: drain_ready = 1'b0;
    endcase
    if (force_ready)
      drain_ready = 1'b1;
    force_ready = 1'b0;
    if (single_beat && drain_valid === 1'b1 && rst_fab_n) begin
      drain_ready = 1'b1;
      single_beat = 1'b0;
      single_beat_ns = $realtime + fab_period / 2.0;
    end
    transfer = checks_on && rst_fab_n && drain_valid === 1'b1 && drain_ready === 1'b1;

    // requests and start records close the open sweep here
    close_now = 1'b0;
    close_complete = 1'b0;
    if (stream_request != 0 && stream_request != REQ_FREE && sweep_open) begin
      close_now = 1'b1;
      close_complete = stream_request == REQ_COMPLETE;
      last = ms_rec_first[sweep_ms] + ms_rec_count[sweep_ms] - 1;
      if (close_complete && (run_skips || sweep_ms >= model_sweeps || record_type(exp_records[last]) == REC_END))
        fail($sformatf("sweep %0d has no end record", sweep_dut));
    end
    if (transfer && drain_kind === 1'b1 && record_type(drain_data) == REC_START && sweep_open) begin
      fail($sformatf("start record of sweep %0d before the end record of sweep %0d", record_sweep(drain_data), sweep_dut));
      close_now = 1'b1;
    end
    if (close_now)
      close_sweep(close_complete);
    if (stream_request == REQ_SESSION)
      begin_session(request_strict, request_stamps, request_base);
    if (stream_request == REQ_COMPLETE)
      pass_counts();

    // the stimulus starts again without a reset, so sweep numbers and stamps run on
    if (stream_request == REQ_REPLAY) begin
      session_strict = request_strict;
      session_model_stamps = 1'b0;
      session_base_known = 1'b0;
      next_ms = 0;
    end

    // traffic that the model does not know follows; what was sent so far must begin the model's sweep
    if (stream_request == REQ_FREE) begin
      if (request_strict && prev_sweep_dut < 0)
        fail("no sweep started after the reset");
      if (sweep_open && !session_free)
        void'(compare_sweep(sweep_ms, session_strict, 1'b0, 1'b1));
      session_free = 1'b1;
      beat_data.delete();
      beat_kind.delete();
      beat_grid.delete();
      beat_time.delete();
    end
    stream_request = 0;

    end_close = 1'b0;
    if (checks_on) begin
      // reset and stability rules
      if (!rst_fab_n && drain_valid !== 1'b0)
        fail("drain_valid high during rst_fab_n");
      if (rst_fab_n && last_offered && !last_taken && fab_reset_count == last_fab_resets) begin
        if (drain_valid !== 1'b1 || drain_data !== last_data || drain_kind !== last_kind)
          fail($sformatf("offered beat changed before it was taken (valid %b kind %b data %h, was %b %h)",
                         drain_valid, drain_kind, drain_data, last_kind, last_data));
      end
      if (acq_reset_window && acq_reset_edges > 4 && drain_valid === 1'b1 && (!last_offered || last_taken))
        fail("new beat offered while the acquisition reset is in force");
      if (expect_empty && rst_fab_n && drain_valid === 1'b1
          && (!last_offered || last_taken || fab_reset_count != last_fab_resets))
        fail("beat offered after the reset, before any sample has been written");
      if (rst_fab_n && drain_valid !== 1'b0 && drain_valid !== 1'b1)
        fail("drain_valid unknown");

      if (transfer) begin
        last_beat_ns = $realtime;
        if (drain_kind === 1'b1) begin
          record_beats++;
          take_record(drain_data);
          if (record_type(drain_data) == REC_END && !sweep_done_seen) begin
            sweep_done_seen = 1'b1;
            sweep_done_age = 0;
          end
        end else if (drain_kind === 1'b0) begin
          point_beats++;
          take_point(drain_data);
        end else begin
          fail("drain_kind unknown");
        end
      end
    end
    if (end_close)
      close_sweep(1'b1);

    check_bank_reads(transfer);

    last_offered = rst_fab_n && drain_valid === 1'b1;
    last_taken = transfer;
    last_data = drain_data;
    last_kind = drain_kind;
    last_fab_resets = fab_reset_count;
    if (acq_reset_window)
      acq_reset_edges++;
    else
      acq_reset_edges = 0;

    // AHB slave outputs while no transfer of this master is in its data phase, and during rst_fab_n from
    // the power-up on; reported once for each reset
    if ((checks_on || !rst_fab_n) && (!rst_fab_n || !ahb_slave_active)
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      if (idle_reported == fab_reset_count || idle_reports == 8)
        errors++;
      else
        fail($sformatf("idle AHB slave drives hreadyout %b hresp %b%s", ahb_hreadyout, ahb_hresp,
                       rst_fab_n ? "" : " during rst_fab_n"));
      if (idle_reported != fab_reset_count)
        idle_reports += int'(idle_reports < 8);
      idle_reported = fab_reset_count;
    end

    // interrupt
    if (irq_enable_age < 1000)
      irq_enable_age++;
    if (sweep_done_seen)
      sweep_done_age++;
    if (checks_on && rst_fab_n) begin
      if (irq !== 1'b0 && irq !== 1'b1)
        fail("irq unknown");
      if (irq_enable_copy == 6'd0 && irq_enable_age > 3 && irq === 1'b1)
        fail("irq high with IRQ_ENABLE at 0");
      if (irq_enable_copy[0] && irq_enable_age > 3 && sweep_done_seen && sweep_done_age > 3 && irq !== 1'b1)
        fail("irq low after an end record was taken with SWEEP_DONE enabled");
    end
  end

  // resets
  real reset_length_ns;
  int  idle_reported = -1;
  int  idle_reports = 0;

  // a transfer after rst_fab_n starts at the first edge that the interface allows, counted from the
  // first edge at least 1 ns after the pin rises
  task automatic fab_hold_off();
    if ($realtime < fab_reset_released_ns + 1.05)
      #(fab_reset_released_ns + 1.05 - $realtime);
    if (FAB_FIRST_EDGE > 1) begin
      repeat (FAB_FIRST_EDGE - 1) @(posedge clk_fab);
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic assert_resets(bit acq, bit fab, real length_ns);
    if (acq) begin
      rst_acq_n = 1'b0;
      acq_reset_count++;
      acq_reset_asserted_ns = $realtime;
      acq_reset_window = 1'b1;
    end
    if (fab) begin
      rst_fab_n = 1'b0;
      fab_reset_count++;
    end
    #(length_ns);
    if (acq) begin
      rst_acq_n = 1'b1;
      acq_reset_released_ns = $realtime;
    end
    if (fab) begin
      rst_fab_n = 1'b1;
      fab_reset_released_ns = $realtime;
      shadow_reset();
      sweep_done_seen = 1'b0;
    end
  endtask

  // ends a reset pulse and starts the new stream behind it
  task automatic release_session(bit acq, bit fab, bit strict);
    if (acq)
      stream_call(REQ_SESSION, strict, strict, 1'b1);
    else if (fab)
      stream_call(REQ_SESSION, strict, 1'b0, 1'b1);
  endtask

  // common start of every run; returns when rst_fab_n is released
  task automatic power_up();
    real acq_release;
    real fab_release;

    #1;
    rst_acq_n = 1'b0;
    rst_fab_n = 1'b0;
    acq_reset_count = 1;
    fab_reset_count = 1;
    acq_reset_window = 1'b1;
    drive_idle();
    #(6.0 * fab_period);
    checks_on = 1'b1;
    acq_release = 8.0 * acq_period + real'($urandom_range(2000)) / 100.0;
    fab_release = 8.0 * fab_period + real'($urandom_range(2000)) / 100.0;
    fork
      begin
        #(acq_release);
        rst_acq_n = 1'b1;
        acq_reset_window = 1'b0;
      end
    join_none
    #(fab_release);
    rst_fab_n = 1'b1;
    fab_reset_released_ns = $realtime;
    shadow_reset();
    begin_session(!run_lossy, !run_lossy, 1'b1);
  endtask

  // settings and stimulus of one pass over the case
  task automatic configure(bit with_window);
    wait_acq_ready();
    write_case_registers(with_window);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    wait_acq_ready();
    repeat (64) @(posedge clk_fab);
  endtask

  // waits until the drain has been quiet for a while
  task automatic wait_drain_quiet(int quiet_cycles, int limit_cycles);
    int waited;
    int quiet;

    waited = 0;
    while (waited < limit_cycles) begin
      @(posedge clk_fab);
      waited++;
      quiet = quiet_cycles;
      if (session_strict && total_records >= record_count && total_points >= point_count - queue_dropped_count)
        quiet = 200;
      if ($realtime - last_beat_ns > quiet * fab_period && !stim_running && drain_valid !== 1'b1)
        break;
    end
  endtask

  // final status of a pass
  task automatic check_final_status(bit flags_known);
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] irq_status;
    logic [31:0] period;
    int resp;
    logic [5:0] expected_irq;
    logic [3:0] flags;
    longint points_dropped;
    int skipped_expected;

    repeat (32) @(posedge clk_fab);
    reg_read(REG_STATUS, status, resp);
    reg_read(REG_PERIOD, period, resp);
    reg_read(REG_DROPS, drops, resp);
    reg_read(REG_IRQ_STATUS, irq_status, resp);
    flags = meta[4][3:0];
    $display("status 0x%08h period 0x%08h drops 0x%08h irq_status 0x%02h", status, period, drops, irq_status);

    if (status[0] !== 1'b1)
      fail("STATUS.ACQ_READY low at the end of the stimulus");
    if (!bank_reads_failed && (points_read_unsent() != 0 || words_read_unsent() != 0))
      fail($sformatf("with the drain empty, %0d sample bank reads and %0d axis bank reads are for no beat sent",
                     points_read_unsent(), words_read_unsent()));
    if (flags_known) begin
      if (status[3] !== flags[0] || status[4] !== flags[1] || status[5] !== flags[2] || status[2] !== flags[3])
        fail($sformatf("STATUS flags LOCKED %b RATE_LIMIT %b PAIR_MISS %b ANCHORED %b, expected %b %b %b %b",
                       status[3], status[4], status[5], status[2], flags[0], flags[1], flags[2], flags[3]));
      if (status[2] && period[25:0] < 26'h80000)
        fail($sformatf("PERIOD 0x%07h below 2.0 in an anchored sweep", period[25:0]));
      if (period[31:26] != 6'd0)
        fail($sformatf("PERIOD 0x%08h has bits above 25", period));
    end

    // drop counts against the stream
    points_dropped = gap_total > 65535 ? 65535 : gap_total;
    begin
      if (drops[15:0] != 16'(points_dropped)
          && !(gap_total - anchor_gap_total <= 65535 && drops[15:0] == 16'(gap_total - anchor_gap_total)))
        fail($sformatf("DROPS counts %0d points, gap records account for %0d (%0d of them skipped at an anchor)",
                       drops[15:0], gap_total, anchor_gap_total));
      if (line_records_expected > line_records_seen && int'(drops[23:16]) < line_records_expected - line_records_seen
          && drops[23:16] != 8'hFF)
        fail($sformatf("DROPS counts %0d lines, %0d line records were not sent", drops[23:16],
                       line_records_expected - line_records_seen));
      // refused starts (meta line 6), and sweeps not sent where the drain is held off
      skipped_expected = int'(meta[6]) + (run_skips ? model_sweeps - sweeps_done - sweeps_abandoned : 0);
      if (skipped_expected > 255)
        skipped_expected = 255;
      if (int'(drops[31:24]) != skipped_expected)
        fail($sformatf("DROPS counts %0d skipped sweeps, expected %0d: %0d refused starts and %0d of the %0d sweeps not sent",
                       drops[31:24], skipped_expected, meta[6],
                       run_skips ? model_sweeps - sweeps_done - sweeps_abandoned : 0, model_sweeps));

      // interrupt sources
      expected_irq = {flags[2], skipped_expected != 0, drops[23:16] != 0, flags[1], drops[15:0] != 0, end_records != 0};
      if (irq_status[0] !== expected_irq[0] || irq_status[1] !== expected_irq[1] || irq_status[3] !== expected_irq[3]
          || irq_status[4] !== expected_irq[4] || (expected_irq[2] && !irq_status[2])
          || (expected_irq[5] && !irq_status[5]) || irq_status[31:6] != 26'd0)
        fail($sformatf("IRQ_STATUS 0x%02h, expected 0x%02h (bits 2 and 5 may also be set by earlier sweeps)",
                       irq_status, expected_irq));
    end
    check_irq_sources(irq_status[5:0]);
  endtask

  // each pending source alone drives irq, and W1C clears it
  task automatic check_irq_sources(logic [5:0] pending);
    logic [31:0] data;
    int resp;

    reg_write(REG_IRQ_ENABLE, 32'd0);
    repeat (4) @(posedge clk_fab);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE at 0");
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reg_write(REG_IRQ_ENABLE, 32'd1 << bit_index);
      repeat (3) @(posedge clk_fab);
      if (irq !== pending[bit_index])
        fail($sformatf("irq %b with only source %0d enabled, IRQ_STATUS bit %b", irq, bit_index, pending[bit_index]));
    end
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    repeat (3) @(posedge clk_fab);
    if (irq !== (pending != 6'd0))
      fail($sformatf("irq %b with every source enabled, IRQ_STATUS 0x%02h", irq, pending));

    // clear one bit at a time
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (pending[bit_index]) begin
        reg_write(REG_IRQ_STATUS, 32'd1 << bit_index);
        pending[bit_index] = 1'b0;
        if (bit_index == 0)
          sweep_done_seen = 1'b0;
        reg_read(REG_IRQ_STATUS, data, resp, RESP_OKAY, 32'h0000_003F, {26'd0, pending});
        repeat (2) @(posedge clk_fab);
        if (irq !== (pending != 6'd0))
          fail($sformatf("irq %b after clearing IRQ_STATUS bit %0d, 0x%02h left", irq, bit_index, pending));
      end
    end
  endtask

  // line window against the line records of the last sweep that had lines
  task automatic check_line_window();
    int first;
    int count;
    int row;

    if (last_line_ms < 0)
      return;
    first = ms_rec_first[last_line_ms];
    count = ms_rec_count[last_line_ms];
    for (int r = first; r < first + count; r++) begin
      if (record_type(exp_records[r]) == REC_LINE && exp_records[r][15:0] < 16'd64) begin
        row = int'(exp_records[r][15:0]);
        ahb_lock();
        xfer_count = 0;
        add_access(1'b0, 12'(LINE_WINDOW + 8 * row), 32'd0, RESP_OKAY, 32'hFFFF_FFFF, exp_records[r][63:32]);
        add_access(1'b0, 12'(LINE_WINDOW + 8 * row + 4), 32'd0, RESP_OKAY, 32'hFFFF_FFFF, exp_records[r][95:64]);
        ahb_run();
        ahb_unlock();
      end
    end
  endtask

  // at the end of a pass every model sweep must have arrived whole
  function automatic void pass_counts();
    if (!run_skips && sweeps_done != model_sweeps)
      fail($sformatf("%0d of the model's %0d sweeps arrived", sweeps_done, model_sweeps));
    if (session_strict && (total_points != point_count - queue_dropped_count || total_records != record_count))
      fail($sformatf("%0d points and %0d records sent, the model has %0d and %0d", total_points, total_records,
                     point_count - queue_dropped_count, record_count));
  endfunction

  task automatic stream_call(int request, bit strict = 1'b0, bit model_stamps = 1'b0, bit base_known = 1'b0);
    while (stream_request != 0)
      @(posedge clk_fab);
    request_strict = strict;
    request_stamps = model_stamps;
    request_base = base_known;
    stream_request = request;
    while (stream_request != 0)
      @(posedge clk_fab);
  endtask

  function automatic int queue_dropped_points();
    int dropped;
    int ms;
    int index;

    dropped = 0;
    for (ms = 0; ms < model_sweeps; ms++)
      for (int r = ms_rec_first[ms]; r < ms_rec_first[ms] + ms_rec_count[ms]; r++)
        if (record_type(exp_records[r]) == REC_GAP)
          for (longint g = exp_records[r][63:32]; g < longint'(exp_records[r][63:32]) + exp_records[r][95:64]; g++) begin
            index = find_point(ms, 32'(g));
            if (index >= 0)
              dropped++;
          end
    return dropped;
  endfunction

  // points of the model's gap records other than the anchor's
  function automatic int model_queue_gap_points();
    int dropped;

    dropped = 0;
    for (int r = 0; r < record_count; r++)
      if (record_type(exp_records[r]) == REC_GAP && exp_records[r][63:32] != 32'd0)
        dropped += int'(exp_records[r][95:64]);
    return dropped;
  endfunction

  function automatic void clear_stream_totals();
    sweeps_done = 0;
    sweeps_abandoned = 0;
    total_points = 0;
    total_records = 0;
    end_records = 0;
    gap_total = 0;
    anchor_gap_total = 0;
    line_records_seen = 0;
    line_records_expected = 0;
    last_line_ms = -1;
  endfunction

  // one whole pass over the case with the drain checked against the model
  task automatic run_pass();
    play_stimulus(0, stim_cycles);
    wait_drain_quiet(1000, 400000);
    stream_call(REQ_COMPLETE);
  endtask

  // register checks that need no acquisition
  task automatic check_register_access();
    logic [31:0] value;
    logic [31:0] data;
    int resp;
    logic [11:0] offset;

    // read-back of every RW register
    for (int i = 1; i < 14; i++) begin
      offset = 12'(i * 4);
      if (is_rw(offset) && offset != REG_CTRL && offset != REG_IRQ_ENABLE) begin
        value = $urandom();
        reg_write(offset, value);
        reg_check(offset, 32'hFFFF_FFFF, value & rw_mask(offset));
        reg_write(offset, 32'hFFFF_FFFF);
        reg_check(offset, 32'hFFFF_FFFF, rw_mask(offset));
        reg_write(offset, 32'd0);
        reg_check(offset, 32'hFFFF_FFFF, 32'd0);
        reg_write(offset, reset_value(offset));
      end
    end
    reg_write(REG_CTRL, 32'h2);
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'h2);
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0);

    // writes to read-only registers are ignored
    reg_write(REG_ID, $urandom());
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(REG_PERIOD, $urandom());
    reg_write(REG_DROPS, $urandom());
    reg_check(REG_DROPS, 32'hFFFF_FFFF, 32'd0);
    reg_write(REG_STATUS, $urandom());
    reg_check(REG_STATUS, 32'hFFFF_FFFE, 32'd0);

    // ERROR responses, without effect
    reg_write(REG_D_INIT, 32'h0123_4567);
    ahb_lock();
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b1, 12'h038, $urandom(), RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, 12'h0FC, 0, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, 12'h300, 0, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, 12'h3FC, $urandom(), RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, 12'h600, 0, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, 12'hFFC, $urandom(), RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, LINE_WINDOW, $urandom(), RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, LINE_WINDOW + 12'h1FC, $urandom(), RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT, 32'hFFFF_FFFF, RESP_ERROR, 0, 0, 0, 0);
    xfer_size[xfer_count-1] = 3'd0;
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT, 32'hFFFF_FFFF, RESP_ERROR, 0, 0, 0, 0);
    xfer_size[xfer_count-1] = 3'd1;
    add_xfer(XFER_OURS, 1'b0, REG_D_INIT, 0, RESP_ERROR, 0, 0, 0, 0);
    xfer_size[xfer_count-1] = 3'd3;
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT + 12'd1, 32'hFFFF_FFFF, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT + 12'd2, 32'hFFFF_FFFF, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_ID + 12'd3, 0, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_D_INIT, 0, RESP_OKAY, 32'hFFFF_FFFF, 32'h0123_4567, 0, 0);
    ahb_run();
    ahb_unlock();

    // IDLE and BUSY transfers perform nothing
    ahb_lock();
    xfer_count = 0;
    add_xfer(XFER_IDLE, 1'b1, REG_D_INIT, 32'h0000_0001, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_BUSY, 1'b1, REG_D_INIT, 32'h0000_0002, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_IDLE, 1'b0, 12'h600, 0, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_BUSY, 1'b0, 12'h003, 0, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_D_INIT, 0, RESP_OKAY, 32'hFFFF_FFFF, 32'h0123_4567, 0, 0);
    ahb_run();
    ahb_unlock();

    // back-to-back accesses, read after write, and hready held low by another slave
    ahb_lock();
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT, 32'h0A5A_5A5A, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_D_INIT, 0, RESP_OKAY, 32'hFFFF_FFFF, 32'h0A5A_5A5A, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_SWEEP_POINTS, 32'h1234_5678, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OTHER, 1'b1, REG_SWEEP_POINTS, 32'h0000_0000, RESP_OKAY, 0, 0, 0, 0);
    xfer_other_waits[xfer_count-1] = 3;
    add_xfer(XFER_OURS, 1'b0, REG_SWEEP_POINTS, 0, RESP_OKAY, 32'hFFFF_FFFF, 32'h1234_5678, 0, 0);
    add_xfer(XFER_OTHER, 1'b0, REG_ID, 0, RESP_OKAY, 0, 0, 0, 0);
    xfer_other_waits[xfer_count-1] = 5;
    add_xfer(XFER_OURS, 1'b1, REG_REF_OFFSET, 32'h0000_0ABC, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OTHER, 1'b1, REG_REF_OFFSET, 32'h0000_0000, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_REF_OFFSET, 0, RESP_OKAY, 32'hFFFF_FFFF, 32'h0000_0ABC, 0, 0);
    add_xfer(XFER_OURS, 1'b1, 12'h038, 0, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_ID, 0, RESP_OKAY, 32'hFFFF_FFFF, ID_VALUE, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT, 32'h0000_0000, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_SWEEP_POINTS, 32'h0000_0000, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_REF_OFFSET, 32'h0000_0000, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_REF_OFFSET, 0, RESP_OKAY, 32'hFFFF_FFFF, 32'h0, 0, 0);
    ahb_run();
    ahb_unlock();
    shadow_write(REG_D_INIT, 32'd0);
    shadow_write(REG_SWEEP_POINTS, 32'd0);
    shadow_write(REG_REF_OFFSET, 32'd0);

    // W1C on an idle status is harmless
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F);
    reg_write(REG_IRQ_ENABLE, 32'd0);
  endtask

  // coefficient and line window traffic while a sweep runs
  bit background_on;

  task automatic window_traffic();
    int row;
    bit high;
    logic [11:0] offset;

    while (background_on) begin
      row = $urandom_range(63);
      high = 1'($urandom());
      ahb_lock();
      xfer_count = 0;
      if (coef_known[row]) begin
        offset = 12'(COEF_WINDOW + 8 * row + (high ? 4 : 0));
        add_access(1'b1, offset, high ? coef_rows[row][63:32] : coef_rows[row][31:0], RESP_OKAY, 0, 0);
        add_access(1'b0, offset, 0, RESP_OKAY, 32'hFFFF_FFFF, high ? coef_rows[row][63:32] : coef_rows[row][31:0]);
      end
      add_access(1'b0, 12'(LINE_WINDOW + 8 * (row % 8)), 0, RESP_OKAY, 32'h0, 32'h0);
      add_access(1'b0, REG_STATUS, 0, RESP_OKAY, 32'h1, 32'h1);
      ahb_run();
      ahb_unlock();
      repeat ($urandom_range(12)) @(posedge clk_fab);
    end
  endtask

  // a line window row that has been sent as a record must read as a line of the case
  task automatic line_window_watch();
    logic [31:0] data;
    int resp;
    int row;
    bit matched;

    while (background_on) begin
      row = $urandom_range(7);
      reg_read(12'(LINE_WINDOW + 8 * row), data, resp);
      matched = 1'b0;
      for (int r = 0; r < record_count; r++)
        if (record_type(exp_records[r]) == REC_LINE && exp_records[r][15:0] == 16'(row)
            && exp_records[r][63:32] == data)
          matched = 1'b1;
      if (resp == 0 && !matched && line_rows_sent[row])
        fail($sformatf("line window row %0d reads 0x%08h, no line record of the case has it", row, data));
      repeat ($urandom_range(20)) @(posedge clk_fab);
    end
  endtask

  // a window read that a reset may cut short
  task automatic window_read_in_flight();
    int row;

    row = $urandom_range(63);
    ahb_lock();
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b0, 12'(COEF_WINDOW + 8 * row), 32'd0, RESP_EITHER, 32'hFFFF_FFFF, coef_rows[row][31:0], 0, 60);
    ahb_run();
    ahb_unlock();
  endtask

  // resets in mid-traffic
  task automatic reset_in_traffic(bit acq, bit fab, real delay_ns, bit hold_beat);
    logic [31:0] data;
    int resp;
    logic [127:0] held_data;
    bit held;

    held = 1'b0;
    if (hold_beat) begin
      drain_hold_low = 1'b1;
      repeat (4) @(posedge clk_fab);
      while (drain_valid !== 1'b1)
        @(posedge clk_fab);
      held = 1'b1;
      held_data = drain_data;
    end
    #(delay_ns);
    fork
      assert_resets(acq, fab, reset_length_ns);
    join_none
    if (held) begin
      #(reset_length_ns + 3.0 * fab_period);
      if (drain_valid !== 1'b1 || drain_data !== held_data)
        fail("beat offered before the acquisition reset was not held");
      drain_hold_low = 1'b0;
    end else begin
      #(reset_length_ns);
    end
    wait (rst_acq_n && rst_fab_n);
    stim_stop_at = 0;

    // an access in the first cycle after the reset ends, or at the first allowed edge after rst_fab_n
    ahb_lock();
    if (fab)
      fab_hold_off();
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b0, REG_ID, 0, RESP_OKAY, 32'hFFFF_FFFF, ID_VALUE, 0, 0);
    add_xfer(XFER_OURS, 1'b0, COEF_WINDOW, 0, RESP_ERROR, 0, 0, 0, 0);
    if (fab)
      add_xfer(XFER_OURS, 1'b0, REG_LOOP_CTRL, 0, RESP_OKAY, 32'hFFFF_FFFF, reset_value(REG_LOOP_CTRL), 0, 0);
    force_ready = 1'b1;
    ahb_run(1'b1);
    ahb_unlock();
    if (fab)
      release_session(acq, fab, 1'b0);

    wait (!stim_running);
    if (acq) begin
      wait_acq_ready();
      acq_reset_window = 1'b0;
      release_session(1'b1, fab, 1'b0);
    end
    stim_stop_at = -1;
  endtask

  // resets of minimum length across the transfers between the clocks
  localparam int TRANSFER_SETTINGS = 0;
  localparam int TRANSFER_STATUS   = 1;
  localparam int TRANSFER_POINTER  = 2;

  real         reset_min_ns;
  logic [63:0] case_coef_rows [0:63];
  logic [31:0] case_ctrl;
  int          case_start_line;

  // a reset edge must not meet a clock edge or an input change, so that no process races it
  function automatic bit edge_clear(real t);
    real acq_offset;
    real fab_offset;

    acq_offset = t - acq_period / 2.0 * $floor(t / (acq_period / 2.0));
    fab_offset = (t - fab_phase) - fab_period / 2.0 * $floor((t - fab_phase) / (fab_period / 2.0));
    return acq_offset > 0.8 && acq_offset < acq_period / 2.0 - 0.2 && fab_offset > 0.8
           && fab_offset < fab_period / 2.0 - 0.2;
  endfunction

  function automatic real reset_start(real t, real length_ns);
    while (!edge_clear(t) || !edge_clear(t + length_ns))
      t += 0.37;
    return t;
  endfunction

  // random settings within the limits that software must keep
  task automatic random_settings(bit points_flow);
    int row;
    bit line_en;

    // a line record follows its run by 20 cycles, so a sweep may end at SWEEP_POINTS only once
    // lines are off and the last record has come
    line_en = 1'($urandom());
    reg_write(REG_SWEEP_POINTS, 32'd0);
    reg_write(REG_CTRL, {30'd0, line_en, 1'b1});
    reg_write(REG_LOOP_CTRL, {8'd0, 8'($urandom_range(1, 8)), 3'd0, 5'($urandom_range(2, 12)), 3'd0,
                              5'($urandom_range(0, 6))});
    reg_write(REG_D_INIT, 32'(int'($urandom_range(734003)) - 367001));
    if (points_flow)
      reg_write(REG_T_INIT, 32'h0008_0000 + $urandom_range(32'h4_0000));
    else
      reg_write(REG_T_INIT, 32'h0007_0000 + $urandom_range(32'h10_0000));
    reg_write(REG_REF_OFFSET, 32'(int'($urandom_range(80)) - 40));
    reg_write(REG_LOCK_CTRL, {20'd0, 4'($urandom()), 2'd0, 6'($urandom())});
    reg_write(REG_LINE_CTRL, {8'd0, 8'($urandom_range(1, 8)), 4'd0, 12'($urandom_range(500))});
    reg_write(REG_IRQ_ENABLE, 32'($urandom_range(63)));
    row = $urandom_range(63);
    reg_write(12'(COEF_WINDOW + 8 * row + 4 * $urandom_range(1)), $urandom());
    if (!line_en && !points_flow && $urandom_range(1) == 0) begin
      repeat (40) @(posedge clk_acq);
      reg_write(REG_SWEEP_POINTS, 32'($urandom_range(40, 600)));
    end
  endtask

  // the case's settings without the coefficient table, CTRL last or not at all
  task automatic write_case_settings(bit with_ctrl);
    for (int i = 0; i < reg_count; i++)
      if (!is_window(reg_writes[i][43:32]) && (with_ctrl || reg_writes[i][43:32] != REG_CTRL))
        reg_write(reg_writes[i][43:32], reg_writes[i][31:0]);
    for (int row = 0; row < 64; row++)
      if (coef_rows[row] !== case_coef_rows[row]) begin
        reg_write(12'(COEF_WINDOW + 8 * row), case_coef_rows[row][31:0]);
        reg_write(12'(COEF_WINDOW + 8 * row + 4), case_coef_rows[row][63:32]);
      end
  endtask

  // every register after rst_acq_n alone keeps what software wrote
  task automatic check_kept_values();
    logic [11:0] offset;

    ahb_lock();
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b0, REG_ID, 32'd0, RESP_OKAY, 32'hFFFF_FFFF, ID_VALUE, 0, 0);
    for (int i = 1; i < 14; i++) begin
      offset = 12'(i * 4);
      if (is_rw(offset))
        add_xfer(XFER_OURS, 1'b0, offset, 32'd0, RESP_OKAY, 32'hFFFF_FFFF, shadow_value(offset), 0, 0);
    end
    ahb_run();
    ahb_unlock();
  endtask

  // status copies renewed after the reset, read three times so that a late stale copy shows
  task automatic check_status_after_reset(bit acq, bit fab, logic [31:0] drops_before, bit quiet);
    logic [31:0] status;
    logic [31:0] period;
    logic [31:0] drops;
    logic [31:0] status_mask;
    int resp;

    // the specification does not say whether RATE_LIMIT and PAIR_MISS survive rst_fab_n alone
    status_mask = acq ? 32'hFFFF_FFFF : 32'hFFFF_FFCF;
    for (int n = 0; n < 3; n++) begin
      reg_read(REG_STATUS, status, resp);
      reg_read(REG_PERIOD, period, resp);
      reg_read(REG_DROPS, drops, resp);
      if ((status & status_mask) !== 32'h0000_0001)
        fail($sformatf("STATUS 0x%08h after the reset, expected ACQ_READY alone and sweep number 0", status));
      if (period !== 32'h0008_0000)
        fail($sformatf("PERIOD 0x%08h after the reset, expected 2.0 until a sweep is taken", period));
      if (acq && drops !== 32'd0)
        fail($sformatf("DROPS 0x%08h after an acquisition reset", drops));
      if (!acq && drops[31:24] !== 8'd0)
        fail($sformatf("DROPS 0x%08h after rst_fab_n alone, which clears the skipped sweeps", drops));
      if (!acq && quiet && drops[23:0] !== drops_before[23:0])
        fail($sformatf("DROPS 0x%08h after rst_fab_n alone, 0x%08h before: dropped points and lines must be kept",
                       drops, drops_before));
      if (!acq && !quiet && (drops[15:0] < drops_before[15:0] || drops[23:16] < drops_before[23:16]))
        fail($sformatf("DROPS 0x%08h after rst_fab_n alone, 0x%08h before: dropped points and lines must be kept",
                       drops, drops_before));
      repeat (4 + $urandom_range(4)) @(posedge clk_fab);
    end
  endtask

  // random traffic and settings, then a reset of minimum length in cycle `step` of a transfer
  // between the clocks, the checks after it, and the case from its first line
  task automatic reset_trial(bit acq, bit fab, int transfer, int step, bit last);
    logic [31:0] drops_before;
    logic [31:0] data;
    int resp;
    bit quiet;
    real base_ns;
    real period;
    real start_ns;

    $display("%0.3f ns: %s in cycle %0d of a %s", $realtime, acq && fab ? "both resets" : (acq ? "rst_acq_n" : "rst_fab_n"),
             step, transfer == TRANSFER_SETTINGS ? "settings handshake"
                   : (transfer == TRANSFER_STATUS ? "status handshake" : "FIFO pointer step"));

    // random start state
    drain_policy = 1;
    ready_percent = 30 + $urandom_range(70);
    traffic_quiet = 1'b0;
    traffic_starts = 1'b1;
    traffic_period = 4 + $urandom_range(12);
    traffic_countdown = 5 + $urandom_range(30);
    traffic_since_dip = 0;
    stim_release = 1'b0;
    stim_hold = 1'b1;
    stim_probe = 1'b0;
    stim_hold_line = case_start_line;
    stim_last_line = last ? stim_cycles : case_start_line + 120;
    start_stimulus(1'b1);
    random_settings(transfer == TRANSFER_POINTER);
    repeat (60 + $urandom_range(60)) @(posedge clk_acq);

    // the transfer, and the reset in cycle `step` of it
    quiet = transfer != TRANSFER_POINTER;
    traffic_starts = 1'b0;
    drops_before = 32'd0;
    if (quiet) begin
      traffic_quiet = 1'b1;
      drain_policy = 0;
      repeat (80) @(posedge clk_acq);
      if (transfer == TRANSFER_SETTINGS && acq && !fab)
        write_case_settings(1'b0);
      reg_write(REG_CTRL, {30'd0, transfer == TRANSFER_STATUS ? 2'b01 : 2'b00});
      repeat (30) @(posedge clk_fab);
      reg_read(REG_DROPS, drops_before, resp);
      reg_write(REG_IRQ_STATUS, 32'h3F);
      sweep_done_seen = 1'b0;
    end else begin
      reg_read(REG_DROPS, drops_before, resp);
      drain_policy = 2;
      repeat (60 + $urandom_range(60)) @(posedge clk_acq);
    end
    case (transfer)
      TRANSFER_SETTINGS: begin
        if (acq && !fab)
          data = case_ctrl;
        else
          data = {30'd0, 1'($urandom()), 1'b1};
        reg_write(REG_CTRL, data);
        base_ns = $realtime - DRIVE_DELAY_NS;
        period = fab_period;
      end
      TRANSFER_STATUS: begin
        pulse_request = 1'b1;
        wait (!pulse_request);
        base_ns = pulse_edge_ns;
        period = acq_period;
      end
      default: begin
        single_beat = 1'b1;
        single_beat_ns = $realtime;
        for (int wait_cycles = 0; wait_cycles < 400 && single_beat; wait_cycles++)
          @(posedge clk_fab);
        single_beat = 1'b0;
        base_ns = single_beat_ns;
        period = fab_period;
      end
    endcase
    start_ns = reset_start(base_ns + period * (real'(step) + 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0),
                           reset_min_ns);
    if (start_ns > $realtime)
      #(start_ns - $realtime);
    fork
      assert_resets(acq, fab, reset_min_ns);
    join_none
    #(reset_min_ns);
    wait (rst_acq_n && rst_fab_n);
    stim_release = 1'b1;
    expect_empty = 1'b1;
    stim_probe = fab;

    // an access in the first cycle after the reset ends, or at the first allowed edge after rst_fab_n
    ahb_lock();
    if (fab)
      fab_hold_off();
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b0, REG_ID, 0, RESP_OKAY, 32'hFFFF_FFFF, ID_VALUE, 0, 0);
    add_xfer(XFER_OURS, 1'b0, 12'(COEF_WINDOW + 8 * $urandom_range(63)), 0, RESP_ERROR, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_LOOP_CTRL, 0, RESP_OKAY, 32'hFFFF_FFFF, shadow_value(REG_LOOP_CTRL), 0, 0);
    ahb_run(1'b1);
    ahb_unlock();
    drain_policy = 0;

    // registers, status and FIFOs after the reset
    wait_acq_ready();
    acq_reset_window = 1'b0;
    if (fab)
      check_reset_values(1'b0, 1'b0);
    else
      check_kept_values();
    check_status_after_reset(acq, fab, drops_before, quiet);
    if (quiet)
      reg_check(REG_IRQ_STATUS, 32'h0000_001A, 32'd0);
    stim_probe = 1'b0;
    repeat (16) @(posedge clk_fab);

    // the case from its first line, its settings kept through rst_acq_n alone or written again
    if (!(transfer == TRANSFER_SETTINGS && acq && !fab))
      write_case_settings(1'b1);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    wait_acq_ready();
    repeat (32) @(posedge clk_fab);
    clear_stream_totals();
    stream_call(REQ_SESSION, 1'b1, 1'b1, 1'b1);
    expect_empty = 1'b0;
    drain_policy = 1;
    ready_percent = 80;
    stim_hold = 1'b0;
    wait (!stim_running);
    wait_drain_quiet(40, 200000);
    if (last)
      stream_call(REQ_COMPLETE);
    else
      stream_call(REQ_FREE, 1'b1);
  endtask

  // procedures run in one process each, because Verilator inlines every task with timing into its caller
  localparam int PROC_CONFIGURE    = 1;
  localparam int PROC_PASS         = 2;
  localparam int PROC_FINAL_STATUS = 3;
  localparam int PROC_RESET        = 4;
  localparam int PROC_RESET_VALUES = 5;
  localparam int PROC_REGISTERS    = 6;
  localparam int PROC_COEFFICIENTS = 7;
  localparam int PROC_LINE_WINDOW  = 8;
  localparam int PROC_TRIAL        = 9;
  localparam int PROC_SCENE        = 10;

  int  proc_requests;
  int  proc_completions;
  int  proc_command;
  bit  proc_flag_a;
  bit  proc_flag_b;
  bit  proc_flag_c;
  real proc_delay;
  int  proc_count;

  task automatic call(int command, bit flag_a = 1'b0, bit flag_b = 1'b0, bit flag_c = 1'b0,
                      real delay = 0.0, int count = 0);
    int ticket;

    proc_command = command;
    proc_flag_a = flag_a;
    proc_flag_b = flag_b;
    proc_flag_c = flag_c;
    proc_delay = delay;
    proc_count = count;
    proc_requests++;
    ticket = proc_requests;
    wait (proc_completions == ticket);
  endtask

  initial begin
    proc_requests = 0;
    proc_completions = 0;
    forever begin
      wait (proc_requests != proc_completions);
      case (proc_command)
        PROC_CONFIGURE:    configure(proc_flag_a);
        PROC_PASS:         run_pass();
        PROC_FINAL_STATUS: check_final_status(proc_flag_a);
        PROC_RESET:        reset_in_traffic(proc_flag_a, proc_flag_b, proc_delay, proc_flag_c);
        PROC_RESET_VALUES: check_reset_values(proc_flag_a, proc_flag_b);
        PROC_REGISTERS:    check_register_access();
        PROC_COEFFICIENTS: check_coefficients(proc_count);
        PROC_LINE_WINDOW:  check_line_window();
        PROC_TRIAL:        reset_trial(proc_flag_a, proc_flag_b, proc_count / 64, proc_count % 64, proc_flag_c);
        PROC_SCENE:        run_scene(proc_count);
        default:           fail($sformatf("procedure %0d", proc_command));
      endcase
      proc_completions++;
    end
  end

  // stimulus in the background
  int stim_requests;
  int stim_completions;
  bit stim_across_reset;

  task automatic start_stimulus(bit across_reset = 1'b0);
    stim_across_reset = across_reset;
    stim_requests++;
    wait (stim_running);
  endtask

  initial begin
    stim_requests = 0;
    stim_completions = 0;
    forever begin
      wait (stim_requests != stim_completions);
      if (stim_across_reset)
        play_across_reset();
      else
        play_stimulus(0, stim_cycles);
      stim_completions++;
    end
  end

  // background AHB traffic of the registers run
  initial begin
    forever begin
      wait (background_on);
      fork
        window_traffic();
        line_window_watch();
      join
    end
  end

  // stimulus of the bench's own scenarios: the interferometer a square wave of +-1000, so that every
  // crossing lies half a sample before the sample that completes it, the gas cell at 1500 or at -500
  // in a dip, and sweep_start at the listed cycles; every cycle holds a valid sample
  localparam int SCENE_LINE_AT_TAKE    = 1;
  localparam int SCENE_RECORDS_AT_TAKE = 2;
  localparam int SCENE_T_INIT          = 3;
  localparam int SCENE_ANCHOR_CYCLE    = 4;
  localparam int SCENE_FABRIC_RESET    = 5;
  localparam int SCENE_LINE_ROWS       = 6;

  bit scene_on;
  int scene_cycle;
  int scene_wave_from;
  int scene_wave_until;
  bit scene_level;
  int scene_dip_from;
  int scene_dip_until;
  int scene_pulses [$];

  always @(posedge clk_acq) begin
    logic [119:0] sample;

    if (scene_on) begin
      #(DRIVE_DELAY_NS);
      scene_cycle++;
      if (scene_cycle >= scene_wave_from && scene_cycle < scene_wave_until && (scene_cycle - scene_wave_from) % 8 == 0)
        scene_level = !scene_level;
      sample = random120();
      sample[107:96] = scene_level ? 12'd1000 : -12'd1000;
      sample[119:108] = scene_cycle >= scene_dip_from && scene_cycle < scene_dip_until ? -12'd500 : 12'd1500;
      adc_data <= sample;
      adc_valid <= 1'b1;
      sweep_start <= scene_pulses.size() > 0 && scene_pulses[0] == scene_cycle;
      while (scene_pulses.size() > 0 && scene_pulses[0] <= scene_cycle)
        void'(scene_pulses.pop_front());
    end
  end

  function automatic logic [31:0] samples_q18(real samples);
    return 32'(longint'(samples * 262144.0)) & 32'h0FFF_FFFF;
  endfunction

  // settings of a scenario, with REF_OFFSET 0 and the drain always ready
  task automatic scene_settings(logic [31:0] ctrl, logic [31:0] loop_ctrl, real t_init, real d_init,
                                logic [31:0] line_ctrl, logic [31:0] sweep_points);
    drain_policy = 0;
    reg_write(REG_CTRL, ctrl);
    reg_write(REG_LOOP_CTRL, loop_ctrl);
    reg_write(REG_T_INIT, samples_q18(t_init));
    reg_write(REG_D_INIT, samples_q18(d_init));
    reg_write(REG_REF_OFFSET, 32'd0);
    reg_write(REG_LINE_CTRL, line_ctrl);
    reg_write(REG_SWEEP_POINTS, sweep_points);
    wait_acq_ready();
    repeat (40) @(posedge clk_fab);
  endtask

  // back-to-back STATUS reads; each copy that shows a sweep anchored is noted for that sweep
  task automatic read_status_copies(int reads, int write_at = -1);
    ahb_lock();
    xfer_count = 0;
    for (int i = 0; i < reads; i++)
      if (i == write_at)
        add_xfer(XFER_OURS, 1'b1, REG_CTRL, 32'h0, RESP_OKAY, 32'd0, 32'd0, 0, 0);
      else
        add_xfer(XFER_OURS, 1'b0, REG_STATUS, 32'd0, RESP_EITHER, 32'd0, 32'd0, 0, 0);
    ahb_run();
    for (int i = 0; i < reads; i++)
      if (!xfer_aborted[i] && xfer_resp[i] == 0 && xfer_rdata[i][2:1] == 2'b11)
        scene_anchored[xfer_rdata[i][27:16]] = 1'b1;
    ahb_unlock();
  endtask

  // waits for the end record of the sweep after sweep last_number
  task automatic wait_sweep_end(int last_number, output int sweep);
    int waited;

    sweep = (last_number + 1) % 4096;
    waited = 0;
    while (!(prev_sweep_dut == sweep && scene_ended[sweep]) && waited < 600) begin
      @(posedge clk_fab);
      waited++;
    end
    if (waited == 600)
      fail($sformatf("sweep %0d has not ended", sweep));
  endtask

  // a line that ends 1 to 9 cycles before a take, whose record follows the new start record, while
  // the new sweep skips seven points at its anchor
  task automatic scene_line_at_take();
    int pulse;

    scene_settings(32'h3, 32'h0004_0402, 2.0, 0.0, 32'h0001_0000, 32'd0);
    scene_skipped = 7;
    scene_late_lines = 1'b1;
    for (int trial = 0; trial < 18; trial++) begin
      pulse = scene_cycle + 150 + 3 * (trial / 9);
      scene_dip_from = pulse - (1 + trial % 9) - 4;
      scene_dip_until = scene_dip_from + 5;
      scene_pulses.push_back(pulse);
      wait (scene_cycle >= pulse + 40);
    end
  endtask

  // takes that end a sweep at T = 12 in 26 phases of its grid, the new sweep at T = 7.5 with one point
  // skipped at its anchor
  task automatic scene_records_at_take();
    int first;
    int second;

    scene_settings(32'h1, 32'h00FF_0402, 12.0, 0.0, 32'h0004_0000, 32'd0);
    scene_skipped = 1;
    for (int phase = 0; phase < 26; phase++) begin
      reg_write(REG_T_INIT, samples_q18(12.0));
      repeat (40) @(posedge clk_fab);
      first = scene_cycle + 10;
      first += (scene_wave_from + 5 - first) % 8 + 8;
      scene_pulses.push_back(first);
      wait (scene_cycle >= first + 4);
      reg_write(REG_T_INIT, samples_q18(7.5));
      second = first + 70 + phase;
      scene_pulses.push_back(second);
      wait (scene_cycle >= second + 40);
    end
  endtask

  // a T_INIT write that reaches the acquisition domain around a take, at K 255, so that PERIOD keeps
  // the value that the take loaded
  task automatic scene_t_init_at_take();
    logic [31:0] period;
    int resp;
    int pulse;
    int last_number;
    int sweep;
    int loaded_new;
    real pulse_ns;
    real write_ns;

    scene_settings(32'h1, 32'h00FF_0402, 7.29, 0.0, 32'h0004_0000, 32'd6);
    loaded_new = 0;
    for (int trial = 0; trial < 48; trial++) begin
      reg_write(REG_T_INIT, samples_q18(7.29));
      repeat (30) @(posedge clk_fab);
      last_number = prev_sweep_dut;
      pulse = scene_cycle + 16;
      pulse_ns = $realtime + 16.0 * acq_period;
      scene_pulses.push_back(pulse);
      write_ns = pulse_ns - 80.0 + 1.9 * real'(trial);
      if (write_ns > $realtime)
        #(write_ns - $realtime);
      reg_write(REG_T_INIT, samples_q18(3.29));
      wait_sweep_end(last_number, sweep);
      reg_read(REG_PERIOD, period, resp);
      if (period[25:0] == samples_q18(3.29))
        loaded_new++;
      if (period[25:0] != scene_t_init[sweep][25:0])
        fail($sformatf("start record of sweep %0d carries T_INIT 0x%07h, its take loaded T = 0x%07h",
                       sweep, scene_t_init[sweep][25:0], period[25:0]));
    end
    $display("T_INIT written around a take: %0d of 48 takes loaded the new value", loaded_new);
  endtask

  // a sweep ended in its anchor's cycle 8 by the next take or by ACQ_EN at 0, with STATUS read back to
  // back; a copy that shows the sweep anchored requires a grid index used
  task automatic scene_anchor_cycle();
    int first;
    int last_pulse;
    int last_number;
    int sweep;

    scene_settings(32'h1, 32'h00FF_0402, 2.0, -1.5, 32'h0004_0000, 32'd0);
    for (int i = 0; i < 4096; i++)
      scene_anchored[i] = 1'b0;
    last_pulse = -100;
    for (int trial = 0; trial < 48; trial++) begin
      scene_wave_until = scene_cycle + 4;
      wait (scene_cycle >= scene_wave_until + 2);
      last_number = prev_sweep_dut;
      first = scene_cycle + 8 > last_pulse + 70 ? scene_cycle + 8 : last_pulse + 70;
      last_pulse = first;
      if (trial % 2 == 0) begin
        // the next start is taken in the anchor's cycle 8
        scene_wave_from = first + 60;
        scene_wave_until = first + 220;
        scene_pulses.push_back(first);
        scene_pulses.push_back(first + 66);
        last_pulse = first + 66;
        wait (scene_cycle >= first + 50);
        read_status_copies(48);
      end else begin
        // ACQ_EN falls around the anchor's cycle 8, the write moved by a cycle from trial to trial
        scene_wave_from = first + 20;
        scene_wave_until = first + 100;
        scene_pulses.push_back(first);
        wait (scene_cycle >= first + 12);
        read_status_copies(48, trial / 2);
        wait_sweep_end(last_number, sweep);
        reg_write(REG_CTRL, 32'h1);
        repeat (20) @(posedge clk_fab);
      end
    end
    scene_wave_until = scene_cycle;
    repeat (200) @(posedge clk_fab);
    for (int i = 0; i < 4096; i++)
      if (scene_anchored[i] && scene_ended[i] && scene_used[i] == 32'd0)
        fail($sformatf("STATUS showed sweep %0d anchored, and its end record has 0 grid indices used", i));
  endtask

  // rst_fab_n alone, released 1.2 to 9.2 ns before a clk_fab edge, with IDLE and BUSY transfers in every
  // cycle or the bus on another slave, and in the second half a window read in its data phase when the
  // pin falls
  task automatic fabric_reset_trial(int trial);
    real fall_ns;
    real rise_ns;
    real edge_ns;
    bit in_flight;
    logic [31:0] d_init;

    in_flight = trial >= 9;
    ahb_lock();
    @(posedge clk_fab);
    #(DRIVE_DELAY_NS);
    if (in_flight) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b0;
      ahb_hsize <= 3'd2;
      ahb_haddr <= random_upper(12'(COEF_WINDOW + 8 * $urandom_range(63)));
      ahb_slave_active = 1'b1;
      @(posedge clk_fab);
      #(DRIVE_DELAY_NS);
    end
    // IDLE or BUSY to this slave, or another slave's data phase that drives hready high
    ahb_hsel <= trial % 3 != 2;
    ahb_htrans <= trial % 3 == 1 ? 2'b01 : 2'b00;
    other_phase <= trial % 3 == 2;
    other_ready <= 1'b1;
    fall_ns = $realtime + 2.0 + 0.5 * real'(trial % 4);

    // the pin rises 1.2 to 9.2 ns before an edge, which is then the first that counts
    edge_ns = fab_phase + fab_period / 2.0;
    edge_ns += fab_period * $ceil((fall_ns + reset_min_ns - edge_ns) / fab_period);
    rise_ns = edge_ns - 1.2 - real'(trial % 9);
    if (rise_ns < fall_ns + reset_min_ns)
      rise_ns += fab_period;
    #(fall_ns - $realtime);
    fork
      assert_resets(1'b0, 1'b1, rise_ns - fall_ns);
    join_none

    // an IDLE or BUSY transfer in every cycle until the first allowed edge; the read cut by the reset
    // ends at the next edge, OKAY with data 0
    @(negedge clk_fab);
    if (in_flight && (s_hreadyout !== 1'b1 || s_hresp !== 1'b0 || s_hrdata !== 32'd0))
      fail($sformatf("read in its data phase when rst_fab_n falls ends with hreadyout %b hresp %b hrdata 0x%08h",
                     s_hreadyout, s_hresp, s_hrdata));
    ahb_slave_active = 1'b0;
    wait (rst_fab_n === 1'b1);
    fab_hold_off();

    // from the first allowed edge every transfer is done
    d_init = $urandom() & 32'h0FFF_FFFF;
    xfer_count = 0;
    add_xfer(XFER_OURS, 1'b0, REG_ID, 0, RESP_OKAY, 32'hFFFF_FFFF, ID_VALUE, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT, d_init, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_STATUS, 0, RESP_EITHER, 32'd0, 32'd0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_D_INIT, 0, RESP_OKAY, 32'hFFFF_FFFF, d_init, 0, 0);
    add_xfer(XFER_OURS, 1'b1, REG_D_INIT, ~d_init & 32'h0FFF_FFFF, RESP_OKAY, 0, 0, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_D_INIT, 0, RESP_OKAY, 32'hFFFF_FFFF, ~d_init & 32'h0FFF_FFFF, 0, 0);
    add_xfer(XFER_OURS, 1'b0, REG_LOOP_CTRL, 0, RESP_OKAY, 32'hFFFF_FFFF, reset_value(REG_LOOP_CTRL), 0, 0);
    ahb_run(1'b1);
    if (xfer_resp[2] == 0 && xfer_rdata[2][0] !== 1'b1)
      fail($sformatf("STATUS read after rst_fab_n answers OKAY with ACQ_READY 0 (0x%08h)", xfer_rdata[2]));
    if (xfer_resp[4] == 0)
      shadow_write(REG_D_INIT, ~d_init & 32'h0FFF_FFFF);
    ahb_unlock();
    wait_acq_ready();
  endtask

  // the line window against the lines recorded in the last sweep
  task automatic check_recorded_rows();
    for (int row = 0; row < 64; row++)
      if (line_rows_sent[row]) begin
        ahb_lock();
        xfer_count = 0;
        add_access(1'b0, 12'(LINE_WINDOW + 8 * row), 32'd0, RESP_OKAY, 32'hFFFF_FFFF, line_words[row][31:0]);
        add_access(1'b0, 12'(LINE_WINDOW + 8 * row + 4), 32'd0, RESP_OKAY, 32'hFFFF_FFFF, line_words[row][63:32]);
        ahb_run();
        ahb_unlock();
      end
  endtask

  task automatic run_scene(int scene);
    scene_skipped = 0;
    scene_late_lines = 1'b0;
    if (scene != SCENE_FABRIC_RESET && scene != SCENE_LINE_ROWS) begin
      scene_cycle = 0;
      scene_wave_from = 0;
      scene_wave_until = 1 << 30;
      scene_dip_from = -1;
      scene_dip_until = -1;
      scene_on = 1'b1;
    end
    case (scene)
      SCENE_LINE_AT_TAKE:    scene_line_at_take();
      SCENE_RECORDS_AT_TAKE: scene_records_at_take();
      SCENE_T_INIT:          scene_t_init_at_take();
      SCENE_ANCHOR_CYCLE:    scene_anchor_cycle();
      SCENE_FABRIC_RESET:    for (int trial = 0; trial < 18; trial++) fabric_reset_trial(trial);
      SCENE_LINE_ROWS:       check_recorded_rows();
      default:               fail($sformatf("scene %0d", scene));
    endcase
    repeat (200) @(posedge clk_fab);
    scene_on = 1'b0;
    scene_skipped = 0;
    scene_late_lines = 1'b0;
  endtask

  // both resets, then a pass over a case judged also by rules: the queue kept full, whose stream is
  // compared exactly, or the drain held off for 6,000 cycles after the start, whose exact stream the
  // model cannot give
  task automatic run_rule_case(string name, bit queue_full);
    wait (!stim_running);
    reset_length_ns = 8.0 * (acq_period > fab_period ? acq_period : fab_period);
    call(PROC_RESET, 1'b1, 1'b1, 1'b0);
    case_name = name;
    load_case();
    queue_dropped_count = 0;
    acq_points_per_ns = point_count > 0 ? real'(point_count) / (real'(stim_cycles) * acq_period) : 0.0;
    call(PROC_RESET_VALUES, 1'b0, 1'b0);
    call(PROC_CONFIGURE, 1'b1);
    clear_stream_totals();
    line_rows_sent = '0;
    run_queue = queue_full;
    queue_gap_points = 0;
    stream_call(REQ_SESSION, queue_full, queue_full, 1'b1);
    drain_policy = queue_full ? 0 : 2;
    if (!queue_full)
      fork
        begin
          wait (stim_running && stim_line >= 20);
          repeat (6000) @(posedge clk_fab);
          drain_policy = 0;
        end
      join_none
    call(PROC_PASS);
    if (queue_full && queue_gap_points != model_queue_gap_points())
      fail($sformatf("%0d points dropped with the queue full, the model drops %0d", queue_gap_points,
                     model_queue_gap_points()));
    run_queue = 1'b0;
    call(PROC_FINAL_STATUS, 1'b1);
    if (!queue_full)
      call(PROC_SCENE, .count(SCENE_LINE_ROWS));
  endtask

  // scenarios that follow a run's pass
  task automatic run_extra();
    if (test_name == "sweep_lengths" || test_name == "k1_step") begin
      wait (!stim_running);
      reset_length_ns = 8.0 * (acq_period > fab_period ? acq_period : fab_period);
      call(PROC_RESET, 1'b1, 1'b1, 1'b0);
      stream_call(REQ_FREE);
    end
    if (test_name == "sweep_lengths") begin
      call(PROC_SCENE, .count(SCENE_LINE_AT_TAKE));
      call(PROC_SCENE, .count(SCENE_RECORDS_AT_TAKE));
    end else if (test_name == "k1_step") begin
      call(PROC_SCENE, .count(SCENE_T_INIT));
      call(PROC_SCENE, .count(SCENE_ANCHOR_CYCLE));
    end else if (test_name == "backpressure") begin
      run_rule_case("line_drops", 1'b0);
    end
  endtask

  // runs
  task automatic run_data(bit registers_too);
    if (registers_too)
      call(PROC_REGISTERS);
    call(PROC_CONFIGURE, 1'b1);
    call(PROC_COEFFICIENTS, .count(registers_too ? 64 : 4));
    background_on = registers_too;
    call(PROC_PASS);
    background_on = 1'b0;
    wait (!ahb_busy);
    repeat (40) @(posedge clk_fab);
    call(PROC_FINAL_STATUS, !run_skips || sweeps_done == model_sweeps);
    if (!run_lossy)
      call(PROC_LINE_WINDOW);
    run_extra();
  endtask

  // both resets, then a pass over a second case
  task automatic run_second_case(string name);
    wait (!stim_running);
    reset_length_ns = 8.0 * (acq_period > fab_period ? acq_period : fab_period);
    call(PROC_RESET, 1'b1, 1'b1, 1'b0);
    case_name = name;
    load_case();
    queue_dropped_count = queue_dropped_points();
    acq_points_per_ns = point_count > 0 ? real'(point_count) / (real'(stim_cycles) * acq_period) : 0.0;
    call(PROC_RESET_VALUES, 1'b0, 1'b0);
    call(PROC_CONFIGURE, 1'b1);
    clear_stream_totals();
    stream_call(REQ_SESSION, 1'b1, 1'b1, 1'b1);
    call(PROC_PASS);
    call(PROC_FINAL_STATUS, 1'b1);
  endtask

  task automatic run_workload();
    real figure;

    call(PROC_CONFIGURE, 1'b1);
    call(PROC_PASS);
    figure = real'(total_points) / (real'(meta[5]) * acq_period) * 1000.0;
    $display("FIGURE throughput_mpoints_per_s %0.3f", figure);
    call(PROC_FINAL_STATUS, 1'b1);
    run_rule_case("queue_full", 1'b1);
    run_rule_case("queue_overload", 1'b1);
  endtask

  task automatic run_reservations();
    call(PROC_CONFIGURE, 1'b1);
    drain_policy = 2;
    start_stimulus();
    wait (!stim_running || stim_line > stim_cycles * 3 / 4);
    drain_policy = 1;
    ready_percent = 100;
    wait (!stim_running);
    wait_drain_quiet(1000, 400000);
    if (sweep_open)
      fail($sformatf("sweep %0d has no end record", sweep_dut));
    if (sweeps_done == model_sweeps)
      fail("no sweep was skipped while the drain was held");
    if (sweeps_done == 0)
      fail("no sweep arrived");
    call(PROC_FINAL_STATUS, sweeps_done == model_sweeps);
  endtask

  task automatic run_reset_test();
    int kind;

    reset_length_ns = 8.0 * (acq_period > fab_period ? acq_period : fab_period);
    call(PROC_CONFIGURE, 1'b1);

    // acquisition reset alone while a beat waits, then a pass without reloading the table
    start_stimulus();
    wait (!stim_running || stim_line > stim_cycles / 3);
    call(PROC_RESET, 1'b1, 1'b0, 1'b1);
    clear_stream_totals();
    stream_call(REQ_SESSION, 1'b1, 1'b1, 1'b1);
    repeat (64) @(posedge clk_fab);
    call(PROC_PASS);

    // fabric reset alone in mid-traffic
    stream_call(REQ_REPLAY);
    start_stimulus();
    wait (!stim_running || stim_line > stim_cycles / 2);
    call(PROC_RESET, 1'b0, 1'b1, 1'b0);
    call(PROC_RESET_VALUES, 1'b0, 1'b0);
    call(PROC_CONFIGURE, 1'b0);
    clear_stream_totals();
    stream_call(REQ_SESSION, 1'b1, 1'b0, 1'b1);
    call(PROC_PASS);

    // assertion swept in fine steps over a transfer between the clocks
    for (int step = 0; step < 24; step++) begin
      kind = step % 3;
      if (step == 0)
        stream_call(REQ_REPLAY);
      start_stimulus();
      wait (!stim_running || stim_line > stim_cycles / 4);
      @(posedge clk_fab);
      fork
        window_read_in_flight();
      join_none
      call(PROC_RESET, kind != 1, kind != 0, 1'b0, 1.37 * step);
      wait (!ahb_busy);
      if (kind != 0)
        call(PROC_CONFIGURE, 1'b0);
      clear_stream_totals();
    end

    // both resets together, then a pass on the retained table
    wait (!stim_running);
    call(PROC_RESET, 1'b1, 1'b1, 1'b0);
    call(PROC_RESET_VALUES, 1'b0, 1'b0);
    call(PROC_CONFIGURE, 1'b0);
    clear_stream_totals();
    stream_call(REQ_SESSION, 1'b1, 1'b1, 1'b1);
    call(PROC_PASS);
    call(PROC_FINAL_STATUS, 1'b1);
    call(PROC_SCENE, .count(SCENE_FABRIC_RESET));
  endtask

  // minimum-length resets in each cycle of a settings handshake, a status handshake and a FIFO
  // pointer step, each reset alone and both together, after random traffic and settings
  task automatic run_transfer_test();
    int steps [0:2];
    bit last;

    steps[TRANSFER_SETTINGS] = 8;
    steps[TRANSFER_STATUS] = 8;
    steps[TRANSFER_POINTER] = 8;
    case_ctrl = 32'd0;
    case_start_line = 0;
    for (int i = 0; i < reg_count; i++)
      if (reg_writes[i][43:32] == REG_CTRL)
        case_ctrl = reg_writes[i][31:0];
    while (case_start_line < stim_cycles && !stim[case_start_line][121])
      case_start_line++;

    call(PROC_CONFIGURE, 1'b1);
    for (int row = 0; row < 64; row++)
      case_coef_rows[row] = coef_rows[row];
    stream_call(REQ_FREE);
    for (int transfer = 0; transfer < 3; transfer++)
      for (int step = 0; step < steps[transfer]; step++)
        for (int kind = 0; kind < 3; kind++) begin
          last = transfer == TRANSFER_POINTER && step == steps[transfer] - 1 && kind == 2;
          call(PROC_TRIAL, kind != 1, kind != 0, last, 0.0, transfer * 64 + step);
        end
    call(PROC_FINAL_STATUS, 1'b1);
  endtask

  // watchdog
  real watchdog_ns;
  int  reset_cycles;

  initial begin
    real limit;

    #(1.0);
    limit = watchdog_ns;
    #(limit);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, limit);
    $finish;
  end

  initial begin
    errors = 0;
    errors_shown = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "registers" || test_name == "resets" ? "short" : test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    acq_period = 8.695;
    void'($value$plusargs("period_ns=%f", acq_period));
    fab_period = 10.0;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($urandom(seed));
    fab_phase = real'($urandom_range(9999)) / 1000.0;
    stim_stop_at = -1;
    drain_policy = 1;
    ready_percent = 80;
    expect_empty = 1'b0;
    single_beat = 1'b0;
    pulse_request = 1'b0;
    stim_release = 1'b0;
    stim_probe = 1'b0;
    traffic_phase = 0;
    traffic_dip = 0;
    traffic_since_dip = 0;
    run_lossy = test_name == "backpressure" || test_name == "reservations";
    run_skips = test_name == "reservations";
    run_resets = test_name == "resets";
    run_transfers = test_name == "reset_transfers";
    if (run_transfers && case_name == test_name)
      case_name = "short";
    reset_cycles = 8;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    reset_min_ns = real'(reset_cycles) * (acq_period > fab_period ? acq_period : fab_period);
    if (test_name == "workload")
      drain_policy = 0;
    if (test_name == "backpressure")
      ready_percent = 40;
    for (int i = 0; i < 64; i++)
      coef_known[i] = 1'b0;
    line_rows_sent = '0;
    clear_stream_totals();
    shadow_reset();
    drive_idle();

    load_case();
    queue_dropped_count = queue_dropped_points();
    acq_points_per_ns = point_count > 0 ? real'(point_count) / (real'(stim_cycles) * acq_period) : 0.0;
    watchdog_ns = 200000.0 + 40.0 * real'(stim_cycles) * acq_period * (run_resets ? 30.0 : 1.0);
    if (run_transfers)
      watchdog_ns = 4000000.0;
    if (test_name == "mid_sweep")
      watchdog_ns += 1000000.0;
    $display("run %s: case %s, clk_acq %0.3f ns, clk_fab %0.3f ns from %0.3f ns", test_name, case_name,
             acq_period, fab_period, fab_phase);

    fork
      run_acq_clock();
      run_fab_clock();
    join_none

    power_up();
    call(PROC_RESET_VALUES, 1'b1, 1'b1);

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "registers") begin
      run_data(1'b1);
    end else if (test_name == "reservations") begin
      run_reservations();
    end else if (test_name == "resets") begin
      run_reset_test();
    end else if (test_name == "reset_transfers") begin
      run_transfer_test();
    end else if (test_name == "mid_sweep") begin
      run_data(1'b0);
      run_second_case("stall");
    end else begin
      run_data(1'b0);
    end

    repeat (8) @(posedge clk_fab);
    $display("%0d points, %0d records, %0d sweeps, %0d AHB transfers", total_points, total_records,
             sweeps_done, ahb_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule

// the kit's functional model of the two-port bank, which also counts the reads of port B, because
// the bench may not reach inside the design and the macros keep their instance names in the RTL,
// the mutant builds and the netlists
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  import bank_reads::*;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // bank number from the instance path
  int bank;

  initial begin
    string path;
    string digit;

    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 11 <= path.len(); i++) begin
      digit = path.substr(i + 7, i + 7);
      if (path.substr(i, i + 10) == "u_axis_bank")
        bank = 8;
      else if (path.substr(i, i + 6) == "g_lane[" && bank < 0)
        bank = digit.atoi();
    end
    if (bank < 0 || bank > 8)
      $display("BENCH FAIL bank model %s: no bank number in its path", path);
  end

  always @(posedge B_CLK) begin
    if (B_BIST_EN !== 1'b1 && B_MEN === 1'b1 && B_REN === 1'b1 && bank >= 0 && bank <= 8)
      count[bank]++;
  end

endmodule
