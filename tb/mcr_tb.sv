// ============================================================================
// mcr_tb.sv: self-checking top-level testbench of mcr_top
// ============================================================================

`timescale 1ns/1ps

module mcr_tb;
  import mcr_model_pkg::*;
  import mcr_bench_pkg::*;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic         pp_tvalid;
  logic         pp_tready;
  logic [511:0] pp_tdata;
  logic         pp_tlast;
  logic [9:0]   pp_tuser;

  logic         tm_valid;
  logic         tm_ready;
  logic         tm_first;
  logic         tm_last;
  logic [511:0] tm_data;
  logic [63:0]  tm_bitmap;
  logic [6:0]   tm_copies;

  logic         frx_valid;
  logic         frx_ready;
  logic         frx_first;
  logic         frx_last;
  logic [15:0]  frx_header;
  logic [511:0] frx_data;
  logic [31:0]  frx_crc;
  logic [3:0]   fcr_valid;
  logic [11:0]  fcr_card;

  logic         ftx0_valid;
  logic         ftx0_first;
  logic         ftx0_last;
  logic [15:0]  ftx0_header;
  logic [511:0] ftx0_data;
  logic [31:0]  ftx0_crc;
  logic         ftx1_valid;
  logic         ftx1_first;
  logic         ftx1_last;
  logic [15:0]  ftx1_header;
  logic [511:0] ftx1_data;
  logic [31:0]  ftx1_crc;
  logic         ftx2_valid;
  logic         ftx2_first;
  logic         ftx2_last;
  logic [15:0]  ftx2_header;
  logic [511:0] ftx2_data;
  logic [31:0]  ftx2_crc;
  logic         ftx3_valid;
  logic         ftx3_first;
  logic         ftx3_last;
  logic [15:0]  ftx3_header;
  logic [511:0] ftx3_data;
  logic [31:0]  ftx3_crc;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  logic [7:0]   scan_in_slice0;
  logic [7:0]   scan_out_slice0;
  logic [7:0]   scan_in_slice1;
  logic [7:0]   scan_out_slice1;
  logic [7:0]   scan_in_slice2;
  logic [7:0]   scan_out_slice2;
  logic [7:0]   scan_in_slice3;
  logic [7:0]   scan_out_slice3;

  mcr_top dut (.*);

  // Single slave on the bus, so its own hreadyout is the bus hready
  assign ahb_hready = ahb_hreadyout;

  // Transmit ports as arrays
  logic         ftx_valid  [SLICES];
  logic         ftx_first  [SLICES];
  logic         ftx_last   [SLICES];
  logic [15:0]  ftx_header [SLICES];
  logic [511:0] ftx_data   [SLICES];
  logic [31:0]  ftx_crc    [SLICES];

  assign ftx_valid[0]  = ftx0_valid;
  assign ftx_first[0]  = ftx0_first;
  assign ftx_last[0]   = ftx0_last;
  assign ftx_header[0] = ftx0_header;
  assign ftx_data[0]   = ftx0_data;
  assign ftx_crc[0]    = ftx0_crc;
  assign ftx_valid[1]  = ftx1_valid;
  assign ftx_first[1]  = ftx1_first;
  assign ftx_last[1]   = ftx1_last;
  assign ftx_header[1] = ftx1_header;
  assign ftx_data[1]   = ftx1_data;
  assign ftx_crc[1]    = ftx1_crc;
  assign ftx_valid[2]  = ftx2_valid;
  assign ftx_first[2]  = ftx2_first;
  assign ftx_last[2]   = ftx2_last;
  assign ftx_header[2] = ftx2_header;
  assign ftx_data[2]   = ftx2_data;
  assign ftx_crc[2]    = ftx2_crc;
  assign ftx_valid[3]  = ftx3_valid;
  assign ftx_first[3]  = ftx3_first;
  assign ftx_last[3]   = ftx3_last;
  assign ftx_header[3] = ftx3_header;
  assign ftx_data[3]   = ftx3_data;
  assign ftx_crc[3]    = ftx3_crc;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name;
  int     seed;
  real    period_ns;
  real    hclk_period_ns;
  longint watchdog_cycles;
  int     error_count;
  int     error_limit;

  mcr_registers    registers;
  mcr_copy_model   copies;
  mcr_egress_model egress;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // hclk runs 0.3% slow against four clk periods, so the phase between the
  // two domains drifts through every value in a run.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    hclk_period_ns = 4.0 * period_ns * 1.003;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #(0.37);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  longint cycle;
  longint hcycle;

  initial begin
    cycle  = 0;
    hcycle = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // Copies of the two-stage synchronizers: the flags say whether the cycle
  // just sampled was inside the reset, and whether the outputs must be 0.
  logic core_sync1;
  logic core_sync2;
  logic core_reset_before;
  int   core_reset_cycles;
  logic ahb_sync1;
  logic ahb_sync2;
  logic ahb_reset_before;
  bit   core_started;
  bit   ahb_started;

  // The copies start out of reset, so that no check runs before the pin has acted
  initial begin
    core_sync1        = 1;
    core_sync2        = 1;
    core_reset_before = 0;
    core_reset_cycles = 0;
    ahb_sync1         = 1;
    ahb_sync2         = 1;
    ahb_reset_before  = 0;
    core_started      = 0;
    ahb_started       = 0;
  end

  always @(posedge clk) begin
    core_sync1        <= rst_n;
    core_sync2        <= core_sync1;
    core_reset_before <= !core_sync2;
    core_reset_cycles <= core_sync2 ? 0 : core_reset_cycles + 1;
    if (core_sync1 && !core_sync2) core_started <= 1;
  end

  always @(posedge hclk) begin
    ahb_sync1        <= hresetn;
    ahb_sync2        <= ahb_sync1;
    ahb_reset_before <= !ahb_sync2;
    if (ahb_sync1 && !ahb_sync2) ahb_started <= 1;
  end

  wire core_in_reset      = !core_sync2;
  wire core_outputs_reset = !core_sync2 && core_reset_before;
  wire ftx_outputs_reset  = !core_sync2 && core_reset_cycles >= 4;
  wire core_reset_ending  = core_sync1 && !core_sync2;
  wire core_checking      = core_started && core_sync2;
  wire ahb_outputs_reset  = !ahb_sync2 && ahb_reset_before;
  wire ahb_reset_ending   = ahb_sync1 && !ahb_sync2;

  // ==========================================================================
  // Scan and test inputs
  // ==========================================================================

  initial begin
    scan_en        = 0;
    test_mode      = 0;
    scan_in        = 0;
    scan_in_slice0 = 0;
    scan_in_slice1 = 0;
    scan_in_slice2 = 0;
    scan_in_slice3 = 0;
  end

  // ==========================================================================
  // Packet processor driver and ingress monitor
  // ==========================================================================

  mcr_stimulus  stimulus;
  stream_beat_t pp_current;
  bit           pp_presenting;
  bit           pp_flush;
  int           ingress_beats;
  bit [511:0]   ingress_first_data;
  bit [9:0]     ingress_first_user;
  longint       ingress_first_cycle;
  longint       first_accept_cycle;
  int           accepted_cells;
  int           accepted_in_slice[SLICES];
  int           ing_errors_expected;
  int           ing_empty_sure;
  int           ing_empty_maybe;
  bit [511:0]   junk_beat[4];

  // Isolation mask seen by a new cell: 0 open, 1 masked, 2 either
  int           mask_state;
  bit           core_reset_window;
  bit           switched_known;
  bit           switched_blocked;

  initial begin
    pp_tvalid     = 0;
    pp_tdata      = 0;
    pp_tlast      = 0;
    pp_tuser      = 0;
    pp_presenting = 0;
    pp_flush      = 0;
    ingress_beats = 0;
    first_accept_cycle = -1;
    accepted_cells = 0;
    foreach (accepted_in_slice[k]) accepted_in_slice[k] = 0;
    ing_errors_expected = 0;
    ing_empty_sure = 0;
    ing_empty_maybe = 0;
    mask_state = 1;
    core_reset_window = 0;
    switched_known = 1;
    switched_blocked = 1;
    for (int n = 0; n < 4; n++) junk_beat[n] = mcr_random::beat($urandom, $urandom);
  end

  function automatic void accept_cell(bit [511:0] beat1);
    cell_t     record;
    bit [63:0] values[$];
    bit [63:0] sure64;
    bit [63:0] maybe64;
    bit [31:0] sure;
    bit [31:0] maybe;
    record.serial = int'(ingress_first_data[31:0]);
    record.group  = ingress_first_user;
    record.beat0  = ingress_first_data;
    record.beat1  = beat1;
    registers.group_table.lookup(int'(record.group), ingress_first_cycle, ingress_first_cycle + 4, values);
    registers.group_table.fold(values, sure64, maybe64);
    sure  = sure64[31:0];
    maybe = maybe64[31:0];
    if (!registers.group_table.written[record.group])
      fail($sformatf("bench sent group %0d before writing it", record.group));
    if (mask_state == 1) begin
      sure  &= 32'h0000_FFFF;
      maybe &= 32'h0000_FFFF;
    end else if (mask_state == 2) begin
      maybe = (maybe | (sure & 32'hFFFF_0000));
      sure  &= 32'h0000_FFFF;
    end
    if (core_reset_window) begin
      maybe |= sure;
      sure = 0;
    end
    if (sure == 0 && maybe == 0) ing_empty_sure++;
    else if (sure == 0) ing_empty_maybe++;
    copies.add_cell(record, sure, maybe);
    accepted_cells++;
    for (int k = 0; k < SLICES; k++) if ((sure[k*8 +: 8] | maybe[k*8 +: 8]) != 0) accepted_in_slice[k]++;
  endfunction

  always @(posedge clk) begin
    if (pp_tvalid && pp_tready) begin
      if (core_outputs_reset) fail("pp beat accepted while the core is in reset");
      if (ingress_beats == 0) begin
        ingress_first_data  = pp_tdata;
        ingress_first_user  = pp_tuser;
        ingress_first_cycle = cycle;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
      end
      ingress_beats++;
      if (pp_tlast) begin
        if (ingress_beats == 2) accept_cell(pp_tdata);
        else ing_errors_expected++;
        ingress_beats = 0;
      end
      pp_presenting = 0;
    end

    if (core_in_reset) ingress_beats = 0;

    if (pp_flush) begin
      stimulus.pp_queue.delete();
      pp_presenting = 0;
      pp_flush = 0;
    end

    if (!pp_presenting && stimulus.pp_queue.size() > 0) begin
      if (stimulus.pp_queue[0].gap > 0) stimulus.pp_queue[0].gap--;
      else begin
        pp_current = stimulus.pp_queue.pop_front();
        pp_presenting = 1;
      end
    end

    pp_tvalid <= pp_presenting;
    pp_tdata  <= pp_presenting ? pp_current.data : junk_beat[cycle % 4];
    pp_tlast  <= pp_presenting ? pp_current.last : cycle[0];
    pp_tuser  <= pp_presenting ? pp_current.user : 10'(cycle * 7);
  end

  // ==========================================================================
  // Fabric receive driver and monitor
  // ==========================================================================

  frx_beat_t frx_current;
  bit        frx_presenting;
  bit        frx_flush;
  int        frx_beats_accepted;
  bit        frx_ready_fell;

  initial begin
    frx_valid      = 0;
    frx_first      = 0;
    frx_last       = 0;
    frx_header     = 0;
    frx_data       = 0;
    frx_crc        = 0;
    frx_presenting = 0;
    frx_flush      = 0;
    frx_beats_accepted = 0;
    frx_ready_fell = 0;
  end

  always @(posedge clk) begin
    if (frx_valid && frx_ready) begin
      if (core_outputs_reset) fail("frx beat accepted while the core is in reset");
      egress.beat(frx_first, frx_last, frx_header, frx_data, frx_crc, cycle, registers.port_table);
      if (core_reset_window) egress.make_optional();
      frx_beats_accepted++;
      frx_presenting = 0;
    end
    if (core_checking && !frx_ready && frx_valid) frx_ready_fell = 1;

    if (core_in_reset) egress.holding = 0;

    if (frx_flush) begin
      stimulus.frx_queue.delete();
      frx_presenting = 0;
      frx_flush = 0;
    end

    if (!frx_presenting && stimulus.frx_queue.size() > 0) begin
      if (stimulus.frx_queue[0].gap > 0) stimulus.frx_queue[0].gap--;
      else begin
        frx_current = stimulus.frx_queue.pop_front();
        frx_presenting = 1;
      end
    end

    frx_valid  <= frx_presenting;
    frx_first  <= frx_presenting ? frx_current.first : cycle[1];
    frx_last   <= frx_presenting ? frx_current.last : cycle[0];
    frx_header <= frx_presenting ? frx_current.header : 16'(cycle * 13);
    frx_data   <= frx_presenting ? frx_current.data : junk_beat[(cycle + 1) % 4];
    frx_crc    <= frx_presenting ? frx_current.crc : 32'(cycle * 977);
  end

  // ==========================================================================
  // Traffic manager sink
  // ==========================================================================

  int           tm_ready_percent;
  int           tm_hold_cycles;
  bit           tm_stalled;
  bit [511:0]   tm_data_held;
  bit [63:0]    tm_bitmap_held;
  bit [6:0]     tm_copies_held;
  bit           tm_first_held;
  bit           tm_last_held;
  bit           tm_have_first;
  bit [511:0]   tm_beat0;
  bit [63:0]    tm_bitmap0;
  bit [6:0]     tm_copies0;
  int           tm_cells;

  initial begin
    tm_ready         = 0;
    tm_ready_percent = 100;
    tm_hold_cycles   = 0;
    tm_stalled       = 0;
    tm_have_first    = 0;
    tm_cells         = 0;
  end

  always @(posedge clk) begin
    string message;
    if (core_checking) begin
      if (!tm_valid) begin
        if (tm_first || tm_last || tm_data != 0 || tm_bitmap != 0 || tm_copies != 0)
          fail("tm outputs not 0 while tm_valid is low");
      end
      if (tm_stalled && !core_in_reset) begin
        if (!tm_valid || tm_data != tm_data_held || tm_bitmap != tm_bitmap_held ||
            tm_copies != tm_copies_held || tm_first != tm_first_held || tm_last != tm_last_held)
          fail("tm outputs changed while stalled");
      end
    end
    if (core_outputs_reset && (tm_valid || tm_data != 0 || tm_bitmap != 0 || tm_copies != 0 ||
                               tm_first || tm_last))
      fail("tm outputs not 0 in core reset");

    tm_stalled     = tm_valid && !tm_ready;
    tm_data_held   = tm_data;
    tm_bitmap_held = tm_bitmap;
    tm_copies_held = tm_copies;
    tm_first_held  = tm_first;
    tm_last_held   = tm_last;

    if (tm_valid && tm_ready && core_checking) begin
      if (tm_first == tm_last) fail($sformatf("tm beat with first %0b and last %0b", tm_first, tm_last));
      else if (tm_first) begin
        if (tm_have_first) fail("tm first beat while a cell is open");
        tm_have_first = 1;
        tm_beat0   = tm_data;
        tm_bitmap0 = tm_bitmap;
        tm_copies0 = tm_copies;
      end else begin
        if (!tm_have_first) fail("tm last beat without a first beat");
        else begin
          if (tm_bitmap != tm_bitmap0 || tm_copies != tm_copies0) fail("tm bitmap or copies differ between beats");
          message = egress.receive(tm_beat0, tm_data, tm_bitmap, tm_copies);
          if (message != "") fail(message);
          tm_cells++;
        end
        tm_have_first = 0;
      end
    end
    if (core_in_reset) begin
      tm_have_first = 0;
      tm_stalled = 0;
    end

    if (tm_hold_cycles > 0) begin
      tm_hold_cycles--;
      tm_ready <= 0;
    end else begin
      tm_ready <= mcr_random::chance(tm_ready_percent);
    end
  end

  // ==========================================================================
  // Fabric far end: copy checks, credits and returns
  // ==========================================================================

  bit             far_have_first[SLICES];
  bit [15:0]      far_header[SLICES];
  bit [511:0]     far_beat0[SLICES];
  int             outstanding[CARDS];
  int             ceiling[CARDS];
  int             limit_writes_pending[CARDS];
  bit             hold_returns[CARDS];
  int             returns_let_through[CARDS];
  credit_return_t lane_queue[SLICES][$];
  int             return_delay_low;
  int             return_delay_high;
  int             copies_sent[SLICES];
  int             card_sequence[SLICES][$];
  longint         first_copy_cycle;
  longint         lane_return_cycles[SLICES][$];

  initial begin
    foreach (far_have_first[k]) far_have_first[k] = 0;
    foreach (outstanding[c]) begin
      outstanding[c] = 0;
      ceiling[c] = 0;
      limit_writes_pending[c] = 0;
      hold_returns[c] = 0;
      returns_let_through[c] = 0;
    end
    foreach (copies_sent[k]) copies_sent[k] = 0;
    return_delay_low  = 4;
    return_delay_high = 40;
    first_copy_cycle  = -1;
    fcr_valid = 0;
    fcr_card  = 0;
  end

  function automatic void copy_done(int port, bit [511:0] beat1, bit [31:0] crc);
    credit_return_t credit;
    string message;
    int card;
    card = int'(far_header[port][15:11]);
    message = copies.receive(port, far_header[port], far_beat0[port], beat1, crc);
    if (message != "") fail(message);
    credit.card  = card;
    credit.extra = 0;
    credit.due   = cycle + mcr_random::pick(return_delay_low, return_delay_high);
    lane_queue[port].push_back(credit);
  endfunction

  always @(posedge clk) begin
    int card;
    for (int k = 0; k < SLICES; k++) begin
      if (ftx_outputs_reset &&
          (ftx_valid[k] || ftx_first[k] || ftx_last[k] || ftx_header[k] != 0 || ftx_data[k] != 0 || ftx_crc[k] != 0))
        fail($sformatf("ftx%0d not 0 in core reset", k));
      if (!core_checking) begin
        far_have_first[k] = 0;
        continue;
      end
      if (!ftx_valid[k]) begin
        if (ftx_first[k] || ftx_last[k] || ftx_header[k] != 0 || ftx_data[k] != 0 || ftx_crc[k] != 0)
          fail($sformatf("ftx%0d outputs not 0 while valid is low", k));
        if (far_have_first[k]) begin
          fail($sformatf("ftx%0d copy without its last beat in the next cycle", k));
          far_have_first[k] = 0;
        end
        continue;
      end
      if (ftx_first[k] == ftx_last[k]) begin
        fail($sformatf("ftx%0d beat with first %0b and last %0b", k, ftx_first[k], ftx_last[k]));
        far_have_first[k] = 0;
        continue;
      end
      if (ftx_first[k]) begin
        if (far_have_first[k]) fail($sformatf("ftx%0d first beat while a copy is open", k));
        if (ftx_crc[k] != 0) fail($sformatf("ftx%0d crc not 0 on a first beat", k));
        far_have_first[k] = 1;
        far_header[k] = ftx_header[k];
        far_beat0[k]  = ftx_data[k];
        card = int'(ftx_header[k][15:11]);
        if (first_copy_cycle < 0) first_copy_cycle = cycle - 1;
        outstanding[card]++;
        void'(registers.credits.step(card, 1, 0, 0, 0));
        if (outstanding[card] > ceiling[card])
          fail($sformatf("card %0d: copy without a credit (%0d out, limit %0d)", card, outstanding[card], ceiling[card]));
        copies_sent[k]++;
        card_sequence[k].push_back(card);
        if (card_sequence[k].size() > 64) void'(card_sequence[k].pop_front());
      end else begin
        if (ftx_header[k] != 0) fail($sformatf("ftx%0d header not 0 on a last beat", k));
        if (!far_have_first[k]) fail($sformatf("ftx%0d last beat without a first beat", k));
        else copy_done(k, ftx_data[k], ftx_crc[k]);
        far_have_first[k] = 0;
      end
    end
  end

  // Credit lanes, one return per lane per cycle
  bit [3:0]  lane_valid;
  bit [11:0] lane_card;

  function automatic void next_return(int lane);
    int chosen;
    int card;
    credit_return_t credit;
    chosen = -1;
    foreach (lane_queue[lane][n]) begin
      card = lane_queue[lane][n].card;
      if (chosen < 0 && lane_queue[lane][n].due <= cycle && (!hold_returns[card] || returns_let_through[card] > 0))
        chosen = n;
    end
    lane_valid[lane] = chosen >= 0;
    lane_card[lane*3 +: 3] = 3'(cycle * 5 + lane);
    if (chosen >= 0) begin
      credit = lane_queue[lane][chosen];
      if (hold_returns[credit.card]) returns_let_through[credit.card]--;
      lane_card[lane*3 +: 3] = 3'(credit.card % 8);
      if (!credit.extra) outstanding[credit.card]--;
      void'(registers.credits.step(credit.card, 0, 1, 0, 0));
      lane_return_cycles[lane].push_back(cycle);
      lane_queue[lane].delete(chosen);
    end
  endfunction

  always @(posedge clk) begin
    next_return(0);
    next_return(1);
    next_return(2);
    next_return(3);
    fcr_valid <= lane_valid;
    fcr_card  <= lane_card;
  end

  function automatic int returns_waiting(int first, int last);
    int count;
    count = 0;
    for (int k = 0; k < SLICES; k++)
      foreach (lane_queue[k][n]) if (lane_queue[k][n].card >= first && lane_queue[k][n].card <= last) count++;
    return count;
  endfunction

  function automatic int returns_between(int lane, longint first, longint last);
    int count;
    count = 0;
    foreach (lane_return_cycles[lane][n])
      if (lane_return_cycles[lane][n] >= first && lane_return_cycles[lane][n] <= last) count++;
    return count;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  mcr_ahb_requests ahb;
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  bit           ahb_address_active;
  bit           ahb_data_active;
  bit           ahb_idle_sampled;
  bit           ahb_error_first;
  int           ahb_wait_states;
  int           ahb_done_id;
  bit           ahb_pipelined;
  bit           ahb_idle_hold;
  bit [31:0]    ahb_idle_wdata;
  bit           ahb_result_error[int];
  bit [31:0]    ahb_result_data[int];
  bit           ahb_result_abandoned[int];
  int           ahb_longest_wait;

  initial begin
    ahb_hsel    = 0;
    ahb_haddr   = 0;
    ahb_htrans  = 0;
    ahb_hwrite  = 0;
    ahb_hsize   = 0;
    ahb_hwdata  = 0;
    ahb_address_active = 0;
    ahb_data_active    = 0;
    ahb_idle_sampled   = 0;
    ahb_error_first    = 0;
    ahb_wait_states    = 0;
    ahb_done_id        = 0;
    ahb_pipelined      = 0;
    ahb_idle_hold      = 0;
    ahb_idle_wdata     = 0;
    ahb_longest_wait   = 0;
  end

  function automatic bit switched_address(bit [15:0] address);
    return address >= 16'h5200 && address < 16'h5400;
  endfunction

  // Address phase sampled: open table windows and raise credit ceilings
  function automatic void ahb_begin(ahb_request_t request);
    register_kind_e kind;
    int index;
    int slice;
    if (!request.write) return;
    if (expect_error(request.address, 1, request.size, 0, 0) && request.expect_mode != EXPECT_OKAY) return;
    registers.write_start(request.address, request.data, cycle);
    kind = decode(request.address, index, slice);
    if (kind == REG_CREDIT_LIMIT) begin
      limit_writes_pending[index]++;
      if (int'(request.data[7:0]) > ceiling[index]) ceiling[index] = int'(request.data[7:0]);
    end
  endfunction

  // A lowered limit binds the far end once copies started under the old one are out
  typedef struct {
    longint due;
    int     card;
  } settle_t;

  settle_t settle_queue[$];

  always @(posedge clk) begin
    while (settle_queue.size() > 0 && settle_queue[0].due <= cycle) begin
      settle_t settle;
      settle = settle_queue.pop_front();
      limit_writes_pending[settle.card]--;
      if (limit_writes_pending[settle.card] == 0) ceiling[settle.card] = registers.credits.limit[settle.card];
    end
  end

  function automatic void ahb_complete(ahb_request_t request, bit error, bit [31:0] rdata, bit abandoned);
    bit predicted;
    bit either;
    register_kind_e kind;
    int index;
    int slice;
    kind = decode(request.address, index, slice);
    predicted = expect_error(request.address, request.write, request.size,
                             switched_blocked, 0);
    either = request.expect_mode == EXPECT_EITHER || abandoned ||
             (switched_address(request.address) && !switched_known && request.expect_mode == EXPECT_MODEL);
    if (request.expect_mode == EXPECT_OKAY) predicted = 0;
    if (request.expect_mode == EXPECT_ERROR) predicted = 1;
    if (!either && error != predicted)
      fail($sformatf("AHB %s %h size %0d: %s, expected %s", request.write ? "write" : "read",
                     request.address, request.size, error ? "ERROR" : "OKAY", predicted ? "ERROR" : "OKAY"));
    if (!error && !abandoned && !request.write && request.check != CHECK_NONE) begin
      bit known;
      longint expected;
      known = 1;
      expected = request.check_low;
      if (request.check == CHECK_MODEL) expected = longint'(registers.read_value(request.address, known));
      if (request.check == CHECK_RANGE) begin
        if (longint'(rdata) < request.check_low || longint'(rdata) > request.check_high)
          fail($sformatf("%s is %0d, expected %0d to %0d", request.name, rdata, request.check_low, request.check_high));
      end else if (known && longint'(rdata) != expected) begin
        fail($sformatf("read %h: %h, expected %h", request.address, rdata, 32'(expected)));
      end
    end
    ahb_result_error[request.id]     = error;
    ahb_result_data[request.id]      = rdata;
    ahb_result_abandoned[request.id] = abandoned;
    if (request.write) begin
      if (!error && !abandoned) begin
        registers.write_done(request.address, request.data, cycle);
        if (kind == REG_CREDIT_LIMIT) begin
          settle_t settle;
          settle.due  = cycle + 40;
          settle.card = index;
          settle_queue.push_back(settle);
        end
      end else if (abandoned || request.expect_mode == EXPECT_EITHER) begin
        // Effect unknown: the table window stays open and the test reads back
        if (kind == REG_CREDIT_LIMIT) limit_writes_pending[index]--;
      end else if (!expect_error(request.address, 1, request.size, 0, 0)) begin
        registers.write_undo(request.address);
        if (kind == REG_CREDIT_LIMIT) limit_writes_pending[index]--;
      end
    end
    ahb_done_id = request.id;
  endfunction

  always @(posedge hclk) begin
    // Response rules, from the state left by the previous edge
    if (ahb_outputs_reset) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)
        fail("AHB slave not idle with OKAY during the AHB reset");
    end else if (ahb_started && ahb_sync2) begin
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not two cycles");
      if (ahb_hresp && ahb_hreadyout && !ahb_error_first)
        fail("ERROR response without its first cycle");
      if (ahb_idle_sampled && !(ahb_hreadyout && !ahb_hresp))
        fail("IDLE, BUSY or unselected transfer without a zero-wait OKAY");
      if (ahb_hrdata != 0 && !(ahb_hreadyout && !ahb_hresp && ahb_data_active && !ahb_data_request.write))
        fail($sformatf("ahb_hrdata %h outside a read completion", ahb_hrdata));
    end
    ahb_error_first = ahb_hresp && !ahb_hreadyout;

    if (!hresetn || (!ahb_sync2 && !ahb_reset_ending)) begin
      if (ahb_data_active) ahb_complete(ahb_data_request, 0, 0, 1);
      // An address phase that the reset caught before it was sampled is sent again
      if (ahb_address_active) ahb.pending.push_front(ahb_address_request);
      ahb_data_active    = 0;
      ahb_address_active = 0;
      ahb_idle_sampled   = 0;
      ahb_error_first    = 0;
      ahb_hsel   <= 0;
      ahb_htrans <= 0;
      ahb_haddr  <= 16'(hcycle * 4);
    end else if (ahb_hreadyout) begin
      if (ahb_data_active) begin
        ahb_complete(ahb_data_request, ahb_hresp, ahb_hrdata, 0);
        if (ahb_wait_states > ahb_longest_wait) ahb_longest_wait = ahb_wait_states;
      end
      ahb_wait_states  = 0;
      ahb_data_active  = ahb_address_active && ahb_address_request.select && ahb_address_request.trans[1];
      ahb_idle_sampled = ahb_address_active && !ahb_data_active;
      ahb_data_request = ahb_address_request;
      if (ahb_data_active) ahb_begin(ahb_data_request);
      else if (ahb_address_active) ahb_done_id = ahb_address_request.id;
      ahb_address_active = 0;
      if (ahb.pending.size() > 0 && (ahb_pipelined || !ahb_data_active)) begin
        ahb_address_request = ahb.pending.pop_front();
        ahb_address_active  = 1;
      end
      if (ahb_address_active) begin
        ahb_hsel   <= ahb_address_request.select;
        ahb_haddr  <= ahb_address_request.address;
        ahb_htrans <= ahb_address_request.trans;
        ahb_hwrite <= ahb_address_request.write;
        ahb_hsize  <= ahb_address_request.size;
      end else begin
        ahb_hsel   <= hcycle[0];
        ahb_haddr  <= 16'(hcycle * 4);
        ahb_htrans <= 2'b00;
        ahb_hwrite <= hcycle[1];
        ahb_hsize  <= 3'd2;
      end
      if (ahb_data_active && ahb_data_request.write) ahb_hwdata <= ahb_data_request.data;
      else ahb_hwdata <= ahb_idle_hold ? ahb_idle_wdata : 32'(hcycle * 40503);
    end else begin
      ahb_idle_sampled = 0;
      ahb_wait_states++;
      if (ahb_wait_states == 200) fail("AHB transfer not completed in 200 hclk cycles");
    end
  end

  task automatic ahb_wait(int id);
    while (ahb_done_id < id) @(posedge hclk);
  endtask

  task automatic ahb_sync();
    while (ahb_done_id < ahb.next_id) @(posedge hclk);
  endtask

  task automatic ahb_read(bit [15:0] address, output bit [31:0] rdata);
    int id;
    id = ahb.post(address, 0, 0, 3'd2, EXPECT_MODEL);
    while (ahb_done_id < id) @(posedge hclk);
    rdata = ahb_result_data[id];
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  task automatic poll_iso(bit isolated);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_ISO_STATUS, status);
      polls++;
      if (status[31:2] != 0) fail($sformatf("ISO_STATUS reserved bits set: %h", status));
      if (polls > 40) begin
        fail("isolation sequence did not finish");
        break;
      end
    end while (status[1:0] != {1'b0, isolated});
  endtask

  task automatic exit_isolation();
    switched_known = 0;
    mask_state = 2;
    ahb.write(ADDR_ISO_CTRL, 0);
    ahb_sync();
    poll_iso(0);
    switched_known   = 1;
    switched_blocked = 0;
    mask_state = 0;
    registers.switched_reset();
  endtask

  // Cards 16 to 31 may lose their waiting copies from the write on
  task automatic enter_isolation();
    switched_known = 0;
    mask_state = 2;
    copies.make_optional(16, 31);
    ahb.write(ADDR_ISO_CTRL, 1);
    ahb_sync();
    mask_state = 1;
    poll_iso(1);
    switched_known   = 1;
    switched_blocked = 1;
    registers.switched_reset();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every expected copy and cell is out and every credit home
  task automatic drain(int timeout);
    int waited;
    ahb_sync();
    waited = 0;
    while (waited < timeout) begin
      if (stimulus.pp_queue.size() == 0 && !pp_presenting && stimulus.frx_queue.size() == 0 && !frx_presenting &&
          copies.mandatory(0, CARDS - 1) == 0 && egress.mandatory() == 0 &&
          returns_waiting(0, CARDS - 1) == 0) break;
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("drain timed out: %0d copies, %0d tm cells, %0d returns, %0d pp beats waiting",
                     copies.mandatory(0, CARDS - 1), egress.mandatory(), returns_waiting(0, CARDS - 1),
                     stimulus.pp_queue.size()));
      for (int c = 0; c < CARDS; c++)
        if (copies.pending[c].size() > 0)
          $display("  card %0d: %0d copies waiting, first cell %0d", c, copies.pending[c].size(),
                   copies.pending[c][0].serial);
    end
    wait_cycles(40);
  endtask

  // Counts at rest equal the limits, and no copy is queued
  function automatic void check_credits(int first, int last);
    for (int c = first; c <= last; c++) begin
      ahb.check(count_address(c), registers.credits.count_register(c), 1);
      if (registers.credits.count[c] != registers.credits.limit[c])
        fail($sformatf("card %0d: model count %0d against limit %0d at rest", c,
                       registers.credits.count[c], registers.credits.limit[c]));
    end
    for (int k = first / 8; k <= last / 8; k++) begin
      ahb.check(slice_address(k, OFFSET_QUEUED), 0, 1);
      ahb.check(slice_address(k, OFFSET_RETURN_DROPS), 32'(registers.credits.drops[k]), 1);
    end
  endfunction

  function automatic void check_counters(int credit_drops_low, int credit_drops_high, int iso_low, int iso_high);
    ahb.check_range(ADDR_ING_ERRORS, "ING_ERRORS", ing_errors_expected, ing_errors_expected);
    ahb.check_range(ADDR_ING_EMPTY, "ING_EMPTY", ing_empty_sure, ing_empty_sure + ing_empty_maybe);
    ahb.check_range(ADDR_EGR_ERRORS, "EGR_ERRORS", egress.errors, egress.errors);
    ahb.check_range(ADDR_EGR_EMPTY, "EGR_EMPTY", egress.empty_sure, egress.empty_sure + egress.empty_maybe);
    ahb.check_range(ADDR_CREDIT_DROPS, "CREDIT_DROPS", credit_drops_low, credit_drops_high);
    ahb.check_range(ADDR_ISO_DISCARDS, "ISO_DISCARDS", iso_low, iso_high);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    rst_n   = 0;
    hresetn = 0;
    repeat (24) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1;
    @(posedge clk);
    rst_n <= 1;
    wait (core_started && ahb_started);
    repeat (6) @(posedge hclk);
  endtask

  // Everything in flight may be lost from the pin's fall to the reset's end.
  // With keep_offering set, the drivers hold their beats on the ports through
  // the reset and start again with a whole cell once it ends.
  task automatic core_reset(int low_cycles, bit keep_offering = 0);
    @(posedge clk);
    rst_n <= 0;
    core_reset_window = 1;
    pp_flush  = !keep_offering;
    frx_flush = !keep_offering;
    copies.make_optional(0, CARDS - 1);
    egress.make_optional();
    mask_state = 1;
    switched_known = 0;
    repeat (low_cycles) @(posedge clk);
    rst_n <= 1;
    while (!core_reset_ending) @(posedge clk);
    if (keep_offering) begin
      pp_flush  = 1;
      frx_flush = 1;
    end
    core_reset_window = 0;
    void'(copies.flush_optional(0, CARDS - 1));
    void'(egress.flush_optional());
    registers.core_reset();
    egress.reset();
    ing_errors_expected = 0;
    ing_empty_sure  = 0;
    ing_empty_maybe = 0;
    switched_known   = 1;
    switched_blocked = 1;
    foreach (ceiling[c]) ceiling[c] = 0;
  endtask

  // Credits of copies from before a reset come home, then the far end forgets them
  task automatic forget_credits(int first, int last);
    int waited;
    waited = 0;
    while (returns_waiting(first, last) > 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) fail("credit returns did not drain");
    wait_cycles(8);
    for (int c = first; c <= last; c++) outstanding[c] = 0;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int traffic_groups[$];
  int frx_groups[$];
  int pp_gap_low;
  int pp_gap_high;
  int frx_gap_low;
  int frx_gap_high;
  bit traffic_on;
  bit frx_on;
  int traffic_cells_left;
  int frx_cells_left;
  int frx_error_percent;

  initial begin
    traffic_on  = 0;
    frx_on      = 0;
    pp_gap_low  = 0;
    pp_gap_high = 0;
    frx_gap_low = 0;
    frx_gap_high = 0;
    traffic_cells_left = 0;
    frx_cells_left = 0;
    frx_error_percent = 0;
  end

  always @(posedge clk) begin
    if (traffic_on && traffic_cells_left > 0 && stimulus.pp_queue.size() < 6) begin
      stimulus.send_cell(10'(traffic_groups[$urandom % traffic_groups.size()]),
                mcr_random::pick(pp_gap_low, pp_gap_high), mcr_random::pick(pp_gap_low, pp_gap_high));
      traffic_cells_left--;
    end
    if (frx_on && frx_cells_left > 0 && stimulus.frx_queue.size() < 6) begin
      frx_kind_e kind;
      kind = FRX_GOOD;
      if (mcr_random::chance(frx_error_percent)) kind = frx_kind_e'(mcr_random::pick(1, 3));
      stimulus.send_frx(10'(frx_groups[$urandom % frx_groups.size()]), kind,
               mcr_random::pick(frx_gap_low, frx_gap_high), mcr_random::pick(frx_gap_low, frx_gap_high));
      frx_cells_left--;
    end
  end

  task automatic start_traffic(int cells, int frx_cells);
    traffic_cells_left = cells;
    frx_cells_left     = frx_cells;
    traffic_on = cells > 0;
    frx_on     = frx_cells > 0;
  endtask

  function automatic bit [31:0] random_cards(int count, bit [31:0] allowed);
    bit [31:0] cards;
    int tries;
    cards = 0;
    tries = 0;
    while ($countones(cards) < count && tries < 200) begin
      int card;
      card = int'($urandom % 32);
      if (allowed[card]) cards[card] = 1;
      tries++;
    end
    return cards;
  endfunction

  function automatic bit [63:0] random_ports();
    return {$urandom, $urandom} | 64'(1) << ($urandom % 64);
  endfunction

  // Active block, every card with a limit, groups and port bitmaps written
  task automatic standard_setup(int group_count, int frx_group_count, int limit_low, int limit_high,
                                bit [31:0] allowed);
    exit_isolation();
    for (int c = 0; c < CARDS; c++) if (allowed[c]) ahb.set_limit(c, mcr_random::pick(limit_low, limit_high));
    traffic_groups.delete();
    for (int g = 0; g < group_count; g++) begin
      int group;
      bit [31:0] cards;
      group = 16 + g * 37;
      cards = random_cards(mcr_random::pick(1, 6), allowed);
      // Every card of one slice, so that a buffer serves eight copies
      if (g % 5 == 4) cards = allowed & (32'hFF << (8 * ((g / 5) % 4)));
      if (cards == 0) cards = random_cards(1, allowed);
      ahb.set_group(group, cards);
      traffic_groups.push_back(group);
    end
    frx_groups.delete();
    for (int g = 0; g < frx_group_count; g++) begin
      int group;
      group = 700 + g * 11;
      ahb.set_port(group, random_ports());
      frx_groups.push_back(group);
    end
    ahb_sync();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "mcr_tests.svh"

  initial begin
    error_count = 0;
    registers = new();
    copies    = new();
    egress    = new();
    stimulus  = new();
    ahb       = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "multicast";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 20;
    void'($urandom(seed));
    watchdog_cycles = 60000;
    if (mcr_crc::text("123456789") != 32'hFC89_1918)
      fail($sformatf("model CRC check value %h", mcr_crc::text("123456789")));
    rst_n   = 0;
    hresetn = 0;
    tm_ready_percent = 100;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    power_on();
    case (test_name)
      "workload":          test_workload();
      "latency":           test_latency();
      "multicast":         test_multicast();
      "backpressure":      test_backpressure();
      "buffer_release":    test_buffer_release();
      "buffer_reuse":      test_buffer_reuse();
      "config":            test_config();
      // Core reset run, with the reset boundary tests
      "core_reset": begin
        test_core_reset();
        test_reset_ready();
        test_reset_ahb_read();
        test_reset_credit_lane();
      end
      "ahb_reset":         test_ahb_reset();
      "isolation":         test_isolation();
      "errors":            test_errors();
      "regmap":            test_regmap();
      "short_reset":       test_short_reset();
      "reset_ready":       test_reset_ready();
      "reset_ahb_read":    test_reset_ahb_read();
      "reset_credit_lane": test_reset_credit_lane();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    ahb_sync();
    $display("cycles %0d, cells %0d, tm cells %0d, copies %0d %0d %0d %0d, longest AHB wait %0d",
             cycle, accepted_cells, tm_cells, copies_sent[0], copies_sent[1], copies_sent[2],
             copies_sent[3], ahb_longest_wait);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
