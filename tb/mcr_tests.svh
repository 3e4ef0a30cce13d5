// ============================================================================
// mcr_tests.svh: runs of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Peak workload
  // ==========================================================================

  // Each cell goes to one card in every slice, so ingress, the four slices
  // and egress all run at full rate.
  task automatic test_workload();
    int     window;
    longint start;
    int     cells_start[SLICES];
    int     copies_start[SLICES];
    int     frx_start;
    int     worst_cells;
    int     worst_copies;
    real    write_cycles;
    real    copy_cycles;

    watchdog_cycles = 30000;
    window = 4000;
    exit_isolation();
    for (int c = 0; c < CARDS; c++) ahb.set_limit(c, 32 - (c % 3) * 4);
    traffic_groups.delete();
    for (int g = 0; g < 8; g++) begin
      bit [31:0] cards;
      cards = 0;
      for (int k = 0; k < SLICES; k++) cards[k * 8 + (g + k * 3) % 8] = 1;
      ahb.set_group(64 + g, cards);
      traffic_groups.push_back(64 + g);
    end
    frx_groups.delete();
    for (int g = 0; g < 4; g++) begin
      ahb.set_port(500 + g, random_ports());
      frx_groups.push_back(500 + g);
    end

    ahb_sync();
    return_delay_low  = 6;
    return_delay_high = 40;
    tm_ready_percent  = 100;
    pp_gap_low  = 0;
    pp_gap_high = 0;
    frx_gap_low  = 0;
    frx_gap_high = 0;
    start_traffic(1000000, 1000000);
    wait_cycles(800);

    start = cycle;
    for (int k = 0; k < SLICES; k++) begin
      cells_start[k]  = accepted_in_slice[k];
      copies_start[k] = copies_sent[k];
    end
    frx_start = frx_beats_accepted;
    wait_cycles(window);
    worst_cells  = 1 << 30;
    worst_copies = 1 << 30;
    for (int k = 0; k < SLICES; k++) begin
      if (accepted_in_slice[k] - cells_start[k] < worst_cells) worst_cells = accepted_in_slice[k] - cells_start[k];
      if (copies_sent[k] - copies_start[k] < worst_copies) worst_copies = copies_sent[k] - copies_start[k];
    end
    if (frx_beats_accepted - frx_start < window - 2)
      fail($sformatf("egress took %0d beats in %0d cycles at full rate", frx_beats_accepted - frx_start, window));
    traffic_cells_left = 0;
    frx_cells_left = 0;

    write_cycles = worst_cells > 0 ? real'(window) / real'(worst_cells) : 999.0;
    copy_cycles  = worst_copies > 0 ? real'(window) / real'(worst_copies) : 999.0;
    $display("FIGURE write_cycles %0.2f", write_cycles);
    $display("FIGURE copy_cycles %0.2f", copy_cycles);
    if (write_cycles > 2.005) fail($sformatf("write_cycles %0.3f above 2.0", write_cycles));
    if (copy_cycles > 2.005) fail($sformatf("copy_cycles %0.3f above 2.0", copy_cycles));

    drain(4000);
    check_credits(0, 7);
    check_credits(24, 31);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Latency into an idle block
  // ==========================================================================

  task automatic test_latency();
    longint latency;
    watchdog_cycles = 8000;
    exit_isolation();
    ahb.set_limit(2, 4);
    ahb.set_limit(9, 4);
    ahb.set_limit(20, 4);
    ahb.set_limit(31, 4);
    ahb.set_group(5, 32'h8010_0204);
    ahb_sync();
    wait_cycles(100);
    first_copy_cycle   = -1;
    first_accept_cycle = -1;
    stimulus.send_cell(5, 0, 0);
    drain(1000);
    latency = first_copy_cycle - first_accept_cycle;
    $display("FIGURE first_copy_cycles %0d", latency);
    if (first_copy_cycle < 0 || latency > 16) fail($sformatf("first copy after %0d cycles", latency));
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Random multicast with credit stalls
  // ==========================================================================

  task automatic test_multicast();
    watchdog_cycles = 40000;
    standard_setup(16, 6, 1, 3, 32'hFFFF_FFFF);
    return_delay_low  = 30;
    return_delay_high = 220;
    tm_ready_percent  = 80;
    pp_gap_low   = 0;
    pp_gap_high  = 4;
    frx_gap_low  = 0;
    frx_gap_high = 6;
    start_traffic(360, 150);
    wait (traffic_cells_left == 0 && frx_cells_left == 0);
    drain(20000);
    check_credits(0, 31);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Traffic manager back-pressure, fabric bursts and card order
  // ==========================================================================

  task automatic test_backpressure();
    int queued_cells;
    bit [31:0] queued;
    int burst_admitted[CARDS];
    int held;
    int burst;
    int copies_before_fill;
    watchdog_cycles = 40000;
    exit_isolation();

    // Copies of one slice wait with card select halted, then leave in turn
    for (int c = 8; c < 16; c++) begin
      ahb.set_limit(c, 16);
      ahb.set_group(200 + c, 32'(1) << c);
    end
    ahb.write(slice_address(1, OFFSET_CONTROL), 0);
    ahb_sync();
    queued_cells = 0;
    for (int n = 0; n < 3; n++)
      for (int c = 8; c < 16; c++) begin
        stimulus.send_cell(10'(200 + c), mcr_random::pick(0, 1), mcr_random::pick(0, 1));
        queued_cells++;
      end
    while (stimulus.pp_queue.size() > 0 || pp_presenting) @(posedge clk);
    wait_cycles(60);
    if (copies_sent[1] != 0) fail("copies left slice 1 with SELECT_ENABLE clear");
    ahb.check(slice_address(1, OFFSET_QUEUED), 32'(queued_cells), 1);
    card_sequence[1].delete();
    ahb.write(slice_address(1, OFFSET_CONTROL), 1);
    drain(2000);
    if (card_sequence[1].size() != queued_cells)
      fail($sformatf("%0d copies on ftx1, expected %0d", card_sequence[1].size(), queued_cells));
    for (int n = 1; n < card_sequence[1].size(); n++)
      if (card_sequence[1][n] != 8 + (card_sequence[1][n - 1] - 8 + 1) % 8)
        fail($sformatf("ftx1 served card %0d after card %0d, not in round-robin order",
                       card_sequence[1][n], card_sequence[1][n - 1]));

    // Each card alone fills its queue to the admission limit, then drains
    for (int c = 0; c < CARDS; c++) begin
      ahb.set_limit(c, 40);
      ahb.set_group(240 + c, 32'(1) << c);
    end
    for (int k = 0; k < SLICES; k++) ahb.write(slice_address(k, OFFSET_CONTROL), 0);
    ahb_sync();
    for (int c = 0; c < CARDS; c++) begin
      bit [31:0] queued;
      for (int n = 0; n < 30; n++) stimulus.send_cell(10'(240 + c), 0, 0);
      wait_cycles(90);
      if (stimulus.pp_queue.size() == 0) fail($sformatf("card %0d: 30 cells admitted to a halted queue", c));
      ahb_read(slice_address(c / 8, OFFSET_QUEUED), queued);
      if (c == 0) $display("card 0: %0d copies queued at the admission limit", queued);
      if (queued < 6 || queued > 24) fail($sformatf("card %0d: %0d copies queued at the admission limit", c, queued));
      burst_admitted[c] = int'(queued);
      ahb.write(slice_address(c / 8, OFFSET_CONTROL), 1);
      drain(2000);
      ahb.write(slice_address(c / 8, OFFSET_CONTROL), 0);
    end

    // Buffer 69 reused by cells for two cards
    // Cards 0 to 5 hold buffers 0 to 68, so every cell for cards 6 and 7 lands
    // in buffer 69. A free count that drifts on each reuse shows as a slice
    // that stops admitting. Each burst stays within what its queue took above,
    // so that no cell is left blocking ingress.
    for (int c = 0; c < 6; c++) ahb.set_limit(c, 0);
    ahb.set_group(290, 32'h0000_00C0);
    ahb.write(slice_address(0, OFFSET_CONTROL), 1);
    ahb_sync();
    held = 0;
    for (int c = 0; c < 6; c++) begin
      burst = burst_admitted[c] < 69 - held ? burst_admitted[c] : 69 - held;
      for (int n = 0; n < burst; n++) stimulus.send_cell(10'(240 + c), 0, 0);
      held += burst;
      while (stimulus.pp_queue.size() > 0 || pp_presenting) @(posedge clk);
      wait_cycles(60);
    end
    $display("slice 0: %0d buffers held for cards 0 to 5", held);
    ahb.check(slice_address(0, OFFSET_QUEUED), 32'(held), 1);
    for (int n = 0; n < 240; n++) begin
      int waited;
      stimulus.send_cell(10'(290), 0, 0);
      waited = 0;
      while ((stimulus.pp_queue.size() > 0 || pp_presenting || copies.mandatory(6, 7) > 0) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 300) begin
        fail($sformatf("slice 0 stopped admitting after %0d cells for cards 6 and 7 with %0d buffers held", n, held));
        break;
      end
    end
    ahb.check(slice_address(0, OFFSET_QUEUED), 32'(held), 1);
    for (int c = 0; c < 6; c++) ahb.set_limit(c, 40);
    drain(4000);
    ahb.write(slice_address(0, OFFSET_CONTROL), 0);

    // Every queue at its admission limit, one card at a time
    // Nothing is freed during the fill, so each slice holds cells in buffers 0
    // to 95 and the pick tree walks through its upper nodes. Each burst is what
    // its queue took alone above, so that no cell is left blocking ingress.
    ahb_sync();
    copies_before_fill = copies_sent[0] + copies_sent[1] + copies_sent[2] + copies_sent[3];
    for (int k = 0; k < SLICES; k++) begin
      queued_cells = 0;
      for (int c = k * 8; c < k * 8 + 8; c++) begin
        for (int n = 0; n < burst_admitted[c]; n++) stimulus.send_cell(10'(240 + c), 0, 0);
        queued_cells += burst_admitted[c];
        while (stimulus.pp_queue.size() > 0 || pp_presenting) @(posedge clk);
        wait_cycles(60);
      end
      ahb.check(slice_address(k, OFFSET_QUEUED), 32'(queued_cells), 1);
    end
    if (copies_sent[0] + copies_sent[1] + copies_sent[2] + copies_sent[3] != copies_before_fill)
      fail("copies left a slice with SELECT_ENABLE clear");
    for (int k = 0; k < SLICES; k++) ahb.write(slice_address(k, OFFSET_CONTROL), 1);
    drain(8000);
    for (int k = 0; k < SLICES; k++) ahb.write(slice_address(k, OFFSET_CONTROL), 0);

    // Every queue of every slice full at once, so that most buffers are in use
    for (int c = 0; c < 8; c++) ahb.set_group(280 + c, 32'h0101_0101 << c);
    ahb_sync();
    for (int n = 0; n < 8 * 26; n++) stimulus.send_cell(10'(280 + n % 8), 0, 0);
    wait_cycles(400);
    for (int k = 0; k < SLICES; k++) ahb.write(slice_address(k, OFFSET_CONTROL), 1);
    drain(6000);

    // Long traffic-manager stalls against fabric bursts at full rate
    standard_setup(10, 8, 3, 8, 32'hFFFF_FFFF);
    return_delay_low  = 5;
    return_delay_high = 60;
    pp_gap_low   = 0;
    pp_gap_high  = 3;
    frx_gap_low  = 0;
    frx_gap_high = 0;
    tm_ready_percent = 35;
    frx_ready_fell = 0;
    start_traffic(300, 700);
    fork
      begin
        repeat (5) begin
          wait_cycles(mcr_random::pick(100, 300));
          tm_hold_cycles = mcr_random::pick(150, 400);
        end
      end
    join_none
    wait (traffic_cells_left == 0 && frx_cells_left == 0);
    drain(20000);
    if (!frx_ready_fell) fail("frx_ready never fell under traffic-manager back-pressure");
    tm_ready_percent = 100;
    check_credits(0, 31);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Held cells against copies released from other buffers
  // ==========================================================================

  // Each cell goes to the same local card in all four slices, so every slice
  // holds the same cells in the same buffers.
  localparam int HOLD_GROUP      = 430;

  // Cells a queue takes while nothing leaves it
  localparam int HELD_CARD_LIMIT = 10;

  // Least loaded local card, card 7 only when allowed
  function automatic int least_held(int held[8], bit allow_last);
    int chosen;
    chosen = 0;
    for (int card = 1; card < (allow_last ? 8 : 7); card++)
      if (held[card] < held[chosen]) chosen = card;
    return chosen;
  endfunction

  task automatic wait_ingress_idle();
    while (stimulus.pp_queue.size() > 0 || pp_presenting) @(posedge clk);
    wait_cycles(40);
  endtask

  // Card 7 of each slice holds the cells of buffers trigger and trigger + 1 at
  // its head, and gets credit for exactly those two copies. Three new cells
  // then take the two freed buffers and the first one above the fill, so a
  // held buffer freed by mistake is overwritten and its copy fails the model.
  // Each victim lies 32 or 64 buffers from its trigger, and the copy from
  // trigger + 1 comes between the trigger's release and the new cells.
  task automatic test_buffer_release();
    int triggers[4];
    int victims[4];
    int held[8];
    int last;
    int card;
    int waited;
    int copies_before;

    watchdog_cycles = 40000;
    triggers = '{13, 45, 60, 66};
    victims  = '{77, 77, 28, 2};
    exit_isolation();
    for (int c = 0; c < 8; c++) ahb.set_group(HOLD_GROUP + c, 32'h0101_0101 << c);
    ahb_sync();
    return_delay_low  = 4;
    return_delay_high = 40;

    foreach (triggers[n]) begin
      last = triggers[n] + 1 > victims[n] ? triggers[n] + 1 : victims[n];
      foreach (held[c]) held[c] = 0;
      copies_before = copies_sent[0] + copies_sent[1] + copies_sent[2] + copies_sent[3];

      // Fill
      for (int b = 0; b <= last; b++) begin
        if (b == triggers[n] || b == triggers[n] + 1) card = 7;
        else card = least_held(held, b > triggers[n] + 1);
        held[card]++;
        stimulus.send_cell(10'(HOLD_GROUP + card), 0, 0);
      end
      foreach (held[c])
        if (held[c] > HELD_CARD_LIMIT) fail($sformatf("buffer release: %0d cells held for card %0d", held[c], c));
      wait_ingress_idle();
      for (int k = 0; k < SLICES; k++) ahb.check(slice_address(k, OFFSET_QUEUED), 32'(last + 1), 1);
      ahb_sync();
      if (copies_sent[0] + copies_sent[1] + copies_sent[2] + copies_sent[3] != copies_before)
        fail("buffer release: copies left cards without credit");

      // Two copies of card 7
      for (int k = 0; k < SLICES; k++) begin
        hold_returns[k * 8 + 7] = 1;
        ahb.set_limit(k * 8 + 7, 2);
      end
      ahb_sync();
      waited = 0;
      while (waited < 400 && (outstanding[7] < 2 || outstanding[15] < 2 || outstanding[23] < 2 || outstanding[31] < 2)) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 400) fail("buffer release: card 7 did not send its two copies");
      wait_cycles(20);
      held[7] -= 2;

      // New cells into the freed buffers and above
      for (int m = 0; m < 3; m++) begin
        card = least_held(held, 1);
        held[card]++;
        stimulus.send_cell(10'(HOLD_GROUP + card), 0, 0);
      end
      wait_ingress_idle();
      for (int k = 0; k < SLICES; k++) ahb.check(slice_address(k, OFFSET_QUEUED), 32'(last + 2), 1);
      ahb_sync();

      // Every copy released
      for (int c = 0; c < CARDS; c++) begin
        hold_returns[c] = 0;
        ahb.set_limit(c, 16);
      end
      drain(4000);
      check_credits(0, 31);
      for (int c = 0; c < CARDS; c++) ahb.set_limit(c, 0);
      ahb_sync();
      wait_cycles(60);
    end
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // One buffer reused under a fixed hold
  // ==========================================================================

  // Slices 0, 2 and 3 hold 57, 25 and 41 cells for local cards 0 to 5 and
  // slice 1 holds none, so each reused cell lands in the buffer just above the
  // hold with two copies, or eight in slice 1. A freed buffer that is not
  // counted back is lost for good, and 240 reuses take the free count below
  // the admission margin.
  localparam int REUSE_GROUP = 470;
  localparam int REUSE_CELLS = 240;
  localparam int REUSE_HOLD  = 57;

  function automatic int reuse_waiting(bit [31:0] cards);
    int count;
    count = 0;
    for (int c = 0; c < CARDS; c++) if (cards[c]) count += copies.mandatory(c, c);
    return count;
  endfunction

  task automatic test_buffer_reuse();
    bit [31:0] reuse_cards;
    bit [31:0] hold_cards;
    int        held[SLICES];
    int        waited;

    watchdog_cycles = 30000;
    reuse_cards = 32'hC0C0_FFC0;
    hold_cards  = 32'h3F3F_003F;
    held = '{REUSE_HOLD, 0, 25, 41};
    exit_isolation();
    for (int c = 0; c < CARDS; c++) if (reuse_cards[c]) ahb.set_limit(c, 4);
    for (int c = 0; c < 6; c++) begin
      ahb.set_group(HOLD_GROUP + c, 32'h0101_0001 << c);
      ahb.set_group(HOLD_GROUP + 8 + c, 32'h0100_0001 << c);
      ahb.set_group(HOLD_GROUP + 16 + c, 32'h0000_0001 << c);
    end
    ahb.set_group(REUSE_GROUP, reuse_cards);
    ahb_sync();
    return_delay_low  = 4;
    return_delay_high = 30;

    // Hold
    for (int n = 0; n < REUSE_HOLD; n++) begin
      int variant;
      variant = n < held[2] ? 0 : n < held[3] ? 8 : 16;
      stimulus.send_cell(10'(HOLD_GROUP + variant + n % 6), 0, 0);
    end
    wait_ingress_idle();
    for (int k = 0; k < SLICES; k++) ahb.check(slice_address(k, OFFSET_QUEUED), 32'(held[k]), 1);
    ahb_sync();

    // Reuse, one cell at a time
    for (int n = 0; n < REUSE_CELLS; n++) begin
      stimulus.send_cell(10'(REUSE_GROUP), 0, 0);
      waited = 0;
      while ((stimulus.pp_queue.size() > 0 || pp_presenting || reuse_waiting(reuse_cards) > 0) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 300) begin
        fail($sformatf("buffer reuse: ingress stopped after %0d reused cells", n));
        break;
      end
    end
    for (int k = 0; k < SLICES; k++) ahb.check(slice_address(k, OFFSET_QUEUED), 32'(held[k]), 1);

    // Held cells released
    for (int c = 0; c < CARDS; c++) if (hold_cards[c]) ahb.set_limit(c, 4);
    drain(4000);
    check_credits(0, 31);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Configuration under traffic
  // ==========================================================================

  task automatic test_config();
    int group;
    int card;
    watchdog_cycles = 50000;
    standard_setup(8, 6, 2, 8, 32'hFFFF_FFFF);
    return_delay_low  = 1;
    return_delay_high = 12;
    tm_ready_percent  = 90;
    pp_gap_low   = 0;
    pp_gap_high  = 1;
    frx_gap_low  = 0;
    frx_gap_high = 2;
    start_traffic(700, 400);

    // Tables and limits rewritten while cells and returns flow
    while (traffic_cells_left > 0 || frx_cells_left > 0) begin
      case (mcr_random::pick(0, 5))
        0: ahb.set_group(traffic_groups[mcr_random::pick(0, traffic_groups.size() - 1)],
                     mcr_random::chance(10) ? 32'h0 : random_cards(mcr_random::pick(1, 6), 32'hFFFF_FFFF));
        1: ahb.set_port(frx_groups[mcr_random::pick(0, frx_groups.size() - 1)], mcr_random::chance(10) ? 64'h0 : random_ports());
        default: ahb.set_limit(mcr_random::pick(0, 31), mcr_random::pick(1, 12));
      endcase
      ahb_sync();
    end
    drain(20000);
    check_credits(0, 31);
    check_counters(0, 0, 0, 0);

    // A limit lowered below the credits in use gives a negative count
    card = 5;
    group = 300;
    ahb.set_limit(card, 16);
    ahb.set_group(group, 32'(1) << card);
    ahb_sync();
    hold_returns[card] = 1;
    for (int n = 0; n < 22; n++) stimulus.send_cell(10'(group), mcr_random::pick(0, 2), mcr_random::pick(0, 2));
    while (outstanding[card] < 16) @(posedge clk);
    wait_cycles(60);
    ahb.check(count_address(card), 0, 1);
    ahb.set_limit(card, 8);
    ahb.check(count_address(card), 32'hFFFF_FFF8, 1);
    ahb_sync();
    wait_cycles(100);
    if (outstanding[card] != 16) fail($sformatf("card %0d: copies left with a negative count", card));
    hold_returns[card] = 0;
    drain(4000);
    ahb.check(count_address(card), 8, 1);

    // Negative counts on one card of every slice, each at another local index
    for (int k = 0; k < SLICES; k++) begin
      card = k * 8 + (k * 3 + 2) % 8;
      ahb.set_limit(card, 6);
      ahb.set_group(310 + k, 32'(1) << card);
      hold_returns[card] = 1;
    end
    ahb_sync();
    for (int n = 0; n < 9; n++)
      for (int k = 0; k < SLICES; k++) stimulus.send_cell(10'(310 + k), 0, 0);
    wait_cycles(300);
    for (int k = 0; k < SLICES; k++) begin
      card = k * 8 + (k * 3 + 2) % 8;
      ahb.set_limit(card, 3);
      ahb.check(count_address(card), 32'hFFFF_FFFD, 1);
    end
    ahb_sync();
    wait_cycles(200);
    for (int k = 0; k < SLICES; k++) begin
      card = k * 8 + (k * 3 + 2) % 8;
      if (outstanding[card] != 6) fail($sformatf("card %0d: %0d copies out with a negative count", card, outstanding[card]));
      hold_returns[card] = 0;
    end
    drain(4000);

    // One return lifts each count from -1 to 0, and no copy may follow it
    for (int k = 0; k < SLICES; k++) begin
      card = k * 8 + (k * 3 + 3) % 8;
      ahb.set_limit(card, 4);
      ahb.set_group(330 + k, 32'(1) << card);
      hold_returns[card] = 1;
    end
    ahb_sync();
    for (int n = 0; n < 7; n++)
      for (int k = 0; k < SLICES; k++) stimulus.send_cell(10'(330 + k), 0, 0);
    wait_cycles(300);
    for (int k = 0; k < SLICES; k++) begin
      card = k * 8 + (k * 3 + 3) % 8;
      ahb.set_limit(card, 3);
      ahb.check(count_address(card), 32'hFFFF_FFFF, 1);
    end
    ahb_sync();
    wait_cycles(60);
    for (int k = 0; k < SLICES; k++) returns_let_through[k * 8 + (k * 3 + 3) % 8] = 1;
    wait_cycles(200);
    for (int k = 0; k < SLICES; k++) begin
      card = k * 8 + (k * 3 + 3) % 8;
      if (outstanding[card] != 3) fail($sformatf("card %0d: %0d copies out at a count of 0", card, outstanding[card]));
      ahb.check(count_address(card), 0, 1);
    end
    ahb_sync();
    for (int k = 0; k < SLICES; k++) hold_returns[k * 8 + (k * 3 + 3) % 8] = 0;
    drain(4000);

    // Returns above the limit are dropped and counted
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 0; n <= k; n++) begin
        credit_return_t credit;
        credit.card  = k * 8 + 3 + n;
        credit.extra = 1;
        credit.due   = cycle + n;
        lane_queue[k].push_back(credit);
      end
    end
    drain(200);
    check_credits(0, 31);
    check_counters(0, 0, 0, 0);

    // Limit lowered while copies leave back to back
    // The write reaches the count in a cycle that the bench cannot choose, and
    // only a write that meets a copy's decrement tests that path. The sequence
    // is therefore repeated while the hclk phase drifts.
    card = 29;
    group = 320;
    ahb.set_group(group, 32'(1) << card);
    ahb_sync();
    for (int attempt = 0; attempt < 10; attempt++) begin
      int sent;
      ahb.set_limit(card, 200);
      ahb_sync();
      hold_returns[card] = 1;
      for (int n = 0; n < 120; n++) stimulus.send_cell(10'(group), 0, 0);
      while (outstanding[card] < 12 + attempt * 3) @(posedge clk);
      ahb.set_limit(card, 1);
      ahb_sync();
      wait_cycles(24);
      sent = outstanding[card];
      wait_cycles(160);
      if (outstanding[card] != sent)
        fail($sformatf("card %0d: %0d copies left with the count at %0d", card, outstanding[card] - sent, 1 - sent));
      ahb.check(count_address(card), 32'(1 - sent), 1);
      ahb_sync();
      hold_returns[card] = 0;
      ahb.set_limit(card, 200);
      drain(4000);
    end
    check_credits(24, 31);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Core reset alone, in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    int        inflight;
    int        after;
    int        during_read;
    int        during_write;
    bit [31:0] value;
    longint    fall;
    int        lane_drops_high[SLICES];

    watchdog_cycles = 50000;
    standard_setup(10, 6, 2, 6, 32'hFFFF_FFFF);
    ahb.set_group(1000, 32'h1111_0000);
    ahb.set_group(1001, 32'h2222_0000);
    ahb.set_group(1002, 32'h3333_0000);
    ahb.write(ADDR_PORT_TABLE + 16'(900 * 8), 32'hDEAD_BEEF);
    return_delay_low  = 10;
    return_delay_high = 80;
    tm_ready_percent  = 85;
    pp_gap_low   = 0;
    pp_gap_high  = 2;
    frx_gap_low  = 0;
    frx_gap_high = 2;
    start_traffic(1000000, 1000000);
    wait_cycles(mcr_random::pick(400, 600));

    // A write waits for the core when the reset falls
    ahb_sync();
    inflight = ahb.post(ADDR_GROUP_TABLE + 16'(1000 * 4), 1, 32'h1111_FFFF, 3'd2, EXPECT_EITHER);
    while (!ahb_data_active) @(posedge hclk);
    repeat (2) @(posedge hclk);
    fall = cycle;
    fork
      core_reset(240);
      begin
        wait_cycles(40);
        during_read = ahb.post(ADDR_ISO_CTRL, 0, 0, 3'd2, EXPECT_ERROR);
        during_write = ahb.post(ADDR_GROUP_TABLE + 16'(1001 * 4), 1, 32'h2222_FFFF, 3'd2, EXPECT_ERROR);
        ahb_wait(during_write);
      end
    join
    after = ahb.post(ADDR_GROUP_TABLE + 16'(1002 * 4), 1, 32'h3333_FFFF, 3'd2, EXPECT_EITHER);

    // Beats are offered from the first cycle after the reset
    if (!pp_presenting || !frx_presenting) fail("no beat offered in the first cycle after the core reset");
    @(posedge clk);
    $display("first cycle after the core reset: pp_tready %0b frx_ready %0b", pp_tready, frx_ready);
    traffic_cells_left = 40;
    frx_cells_left = 20;
    ahb_wait(after);
    repeat (4) @(posedge hclk);

    // Outcomes of the writes around the reset
    ahb_read(ADDR_GROUP_TABLE + 16'(1000 * 4), value);
    if (value != 32'h1111_0000 && value != 32'h1111_FFFF) fail($sformatf("group 1000 reads %h", value));
    ahb.check(ADDR_GROUP_TABLE + 16'(1001 * 4), 32'h2222_0000, 1);
    ahb_read(ADDR_GROUP_TABLE + 16'(1002 * 4), value);
    if (value != (ahb_result_error[after] ? 32'h3333_0000 : 32'h3333_FFFF))
      fail($sformatf("group 1002 reads %h after a %s write", value, ahb_result_error[after] ? "ERROR" : "OKAY"));

    // Registers at their reset values, and the holding register cleared
    ahb.check(ADDR_ISO_CTRL, 1, 1);
    ahb.check(ADDR_ISO_STATUS, 1, 1);
    ahb.check(slice_address(0, OFFSET_CONTROL), 1, 1);
    ahb.check(limit_address(3), 0, 1);
    ahb.write(ADDR_PORT_TABLE + 16'(900 * 8 + 4), 32'h0000_1234);
    ahb.check(ADDR_PORT_TABLE + 16'(900 * 8), 32'h0, 1);

    // Late returns reach a card with no limit, then traffic resumes
    for (int k = 0; k < SLICES; k++) lane_drops_high[k] = returns_waiting(k * 8, k * 8 + 7) + returns_between(k, fall, cycle);
    forget_credits(0, 31);
    for (int k = 0; k < 2; k++) begin
      ahb.check_range(slice_address(k, OFFSET_RETURN_DROPS), "RETURN_DROPS", 0, lane_drops_high[k]);
      ahb_read(slice_address(k, OFFSET_RETURN_DROPS), value);
      registers.credits.drops[k] = int'(value);
    end
    ahb.check_range(ADDR_CREDIT_DROPS, "CREDIT_DROPS", 0, lane_drops_high[2] + lane_drops_high[3]);
    for (int c = 0; c < 16; c++) ahb.set_limit(c, mcr_random::pick(2, 6));
    wait (traffic_cells_left == 0 && frx_cells_left == 0);
    drain(10000);
    exit_isolation();
    for (int c = 16; c < CARDS; c++) ahb.set_limit(c, mcr_random::pick(2, 6));
    start_traffic(150, 60);
    wait (traffic_cells_left == 0 && frx_cells_left == 0);
    drain(10000);
    check_credits(0, 31);
    ahb_read(ADDR_CREDIT_DROPS, value);
    check_counters(int'(value), int'(value), 0, 0);
  endtask

  // ==========================================================================
  // AHB reset alone, in mid-traffic
  // ==========================================================================

  task automatic ahb_reset_pulse(int low_cycles);
    @(posedge hclk);
    hresetn <= 0;
    repeat (low_cycles) @(posedge hclk);
    hresetn <= 1;
  endtask

  task automatic test_ahb_reset();
    int        inflight;
    int        first;
    int        second;
    bit [31:0] value;
    bit [31:0] known;

    watchdog_cycles = 50000;
    standard_setup(10, 6, 2, 6, 32'hFFFF_FFFF);
    ahb.set_group(1000, 32'h0101_0000);
    return_delay_low  = 10;
    return_delay_high = 60;
    tm_ready_percent  = 85;
    pp_gap_low   = 0;
    pp_gap_high  = 2;
    frx_gap_low  = 0;
    frx_gap_high = 2;
    start_traffic(500, 250);
    wait_cycles(300);

    // A write abandoned by the reset, then a read in the first cycle after it
    ahb_sync();
    inflight = ahb.post(ADDR_GROUP_TABLE + 16'(1000 * 4), 1, 32'h0101_FFFF, 3'd2, EXPECT_EITHER);
    while (!ahb_data_active) @(posedge hclk);
    @(posedge hclk);
    known = registers.group_table.entry[traffic_groups[0]][31:0];
    first = ahb.post(ADDR_GROUP_TABLE + 16'(traffic_groups[0] * 4), 0, 0, 3'd2, EXPECT_OKAY);
    ahb_reset_pulse(5);
    ahb_wait(first);
    if (ahb_result_data[first] != known || ahb_result_error[first])
      fail($sformatf("first read after the AHB reset: %h, expected %h", ahb_result_data[first], known));
    ahb_read(ADDR_GROUP_TABLE + 16'(1000 * 4), value);
    if (value != 32'h0101_0000 && value != 32'h0101_FFFF) fail($sformatf("group 1000 reads %h", value));

    // A read abandoned by the reset, then a write in the first cycle after it
    ahb_sync();
    wait_cycles(200);
    inflight = ahb.post(ADDR_ING_ERRORS, 0, 0, 3'd2, EXPECT_EITHER);
    while (!ahb_data_active) @(posedge hclk);
    repeat (3) @(posedge hclk);
    second = ahb.post(ADDR_GROUP_TABLE + 16'(1003 * 4), 1, 32'h0303_0303, 3'd2, EXPECT_OKAY);
    ahb_reset_pulse(4);
    ahb_wait(second);
    ahb_read(ADDR_GROUP_TABLE + 16'(1003 * 4), value);
    if (value != 32'h0303_0303) fail($sformatf("write in the first cycle after the AHB reset: reads %h", value));

    // Limits move under traffic after the reset as before
    for (int n = 0; n < 6; n++) ahb.set_limit(mcr_random::pick(0, 31), mcr_random::pick(2, 6));
    wait (traffic_cells_left == 0 && frx_cells_left == 0);
    drain(20000);
    check_credits(0, 31);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Port readies in every cycle of a core reset
  // ==========================================================================

  localparam int READY_RESET_CYCLES = 20;

  task automatic test_reset_ready();
    bit [1:0] ready_before;
    int       reset_cycles;

    watchdog_cycles = int'(cycle) + 8000;
    exit_isolation();
    for (int c = 0; c < CARDS; c++) ahb.set_limit(c, 32);
    traffic_groups.delete();
    for (int g = 0; g < 8; g++) begin
      bit [31:0] cards;
      cards = 0;
      for (int k = 0; k < SLICES; k++) cards[k * 8 + (g + k * 3) % 8] = 1;
      ahb.set_group(64 + g, cards);
      traffic_groups.push_back(64 + g);
    end
    frx_groups.delete();
    for (int g = 0; g < 4; g++) begin
      ahb.set_port(500 + g, random_ports());
      frx_groups.push_back(500 + g);
    end
    ahb_sync();

    // Both ports at full rate
    return_delay_low  = 6;
    return_delay_high = 40;
    tm_ready_percent  = 100;
    pp_gap_low   = 0;
    pp_gap_high  = 0;
    frx_gap_low  = 0;
    frx_gap_high = 0;
    start_traffic(1000000, 1000000);
    wait_cycles(300);
    while (!(pp_tvalid && pp_tready && frx_valid && frx_ready)) @(posedge clk);

    // Beats stay offered through the reset. The ports are sampled in the
    // middle of each cycle, and the testbench copy of the pin synchronizer
    // marks the cycles of the internal reset.
    ready_before = 0;
    reset_cycles = 0;
    fork
      core_reset(READY_RESET_CYCLES, 1);
      begin
        do begin
          @(negedge clk);
          if (!core_in_reset) ready_before = {pp_tready, frx_ready};
        end while (!core_in_reset);
        if (ready_before != 2'b11)
          fail($sformatf("pp_tready %0b and frx_ready %0b in the cycle before the core reset",
                         ready_before[1], ready_before[0]));
        while (core_in_reset) begin
          reset_cycles++;
          if (!pp_tvalid || !frx_valid) fail($sformatf("no beat offered in cycle %0d of the core reset", reset_cycles));
          if (pp_tready || frx_ready)
            fail($sformatf("pp_tready %0b and frx_ready %0b in cycle %0d of the core reset",
                           pp_tready, frx_ready, reset_cycles));
          @(negedge clk);
        end
      end
    join
    if (reset_cycles != READY_RESET_CYCLES)
      fail($sformatf("core reset of %0d cycles, expected %0d", reset_cycles, READY_RESET_CYCLES));
    start_traffic(0, 0);

    // AHB transfers end with ERROR until the core reset has crossed to hclk
    repeat (6) @(posedge hclk);
  endtask

  // ==========================================================================
  // AHB read answered around a core reset
  // ==========================================================================

  localparam int        READ_GROUP        = 375;
  localparam bit [31:0] READ_ENTRY        = 32'hF59F_45BD;
  localparam int        READ_OFFSETS      = 21;
  localparam int        READ_DELAYS       = 26;
  localparam int        READ_PHASES       = 4;
  localparam int        READ_RESET_CYCLES = 20;

  // The offset is the number of clk cycles from the first clk edge after the
  // read's address phase to the fall of rst_n, taken from the edge at which the
  // testbench copy of the pin synchronizer first samples the pin low. The read
  // is posted between two hclk edges, so its address phase is sampled at the
  // second hclk edge after that, which never meets a clk edge here. The hclk
  // phase against clk drifts by 0.012 of a clk cycle per hclk cycle, and each
  // delay is tried with the sampling edge in every quarter of a clk cycle.
  task automatic test_reset_ahb_read();
    bit [15:0] address;
    int        id;
    int        offset;
    real       sampled;
    real       phase;
    longint    first_edge;
    longint    low_edge;
    int        okay_reads;
    int        error_reads;
    int        tried[READ_OFFSETS];

    watchdog_cycles = int'(cycle) + 60000;
    address = ADDR_GROUP_TABLE + 16'(READ_GROUP * 4);
    ahb.set_group(READ_GROUP, READ_ENTRY);
    ahb.check(address, READ_ENTRY, 1);
    ahb_sync();
    okay_reads  = 0;
    error_reads = 0;
    foreach (tried[k]) tried[k] = 0;

    for (int delay = 0; delay < READ_DELAYS; delay++) begin
      for (int quarter = 0; quarter < READ_PHASES; quarter++) begin
        // Sampling edge in the chosen quarter of a clk cycle
        do begin
          @(negedge hclk);
          sampled = $realtime + 1.5 * hclk_period_ns;
          phase   = (sampled - period_ns / 2.0) / period_ns;
          phase   = phase - $floor(phase);
        end while (int'($floor(phase * READ_PHASES)) != quarter);
        id = ahb.post(address, 0, 0, 3'd2, EXPECT_EITHER);

        // Last clk edge before the sampling edge
        while ($realtime + period_ns < sampled) @(posedge clk);
        if (!(ahb_address_active && ahb_address_request.id == id))
          fail("read not on the bus one hclk cycle before its sampling edge");
        @(negedge clk);
        first_edge = cycle + 1;
        repeat (delay) @(posedge clk);

        fork
          core_reset(READ_RESET_CYCLES);
          begin
            do @(negedge clk); while (core_sync1);
            low_edge = cycle;
          end
        join
        ahb_wait(id);

        offset = int'(low_edge - first_edge) - 1;
        if (offset >= 0 && offset < READ_OFFSETS) tried[offset]++;
        if (ahb_result_error[id]) error_reads++;
        else if (ahb_result_data[id] == READ_ENTRY) okay_reads++;
        else
          fail($sformatf("read of %h with rst_n falling %0d cycles after its address phase (phase %0.2f): OKAY with %h, expected %h or ERROR",
                         address, offset, phase, ahb_result_data[id], READ_ENTRY));

        // AHB side out of the core reset
        repeat (4) @(posedge hclk);
      end
    end

    // Every offset tried, both outcomes seen, and the entry kept
    $display("reads around a core reset: %0d OKAY with the entry, %0d ERROR", okay_reads, error_reads);
    foreach (tried[k])
      if (tried[k] < READ_PHASES) fail($sformatf("rst_n offset %0d tried %0d times", k, tried[k]));
    if (okay_reads == 0 || error_reads == 0) fail("read sweep did not reach both outcomes");
    ahb.check(address, READ_ENTRY, 1);
  endtask

  // ==========================================================================
  // Credit returns in the first cycle after a core reset
  // ==========================================================================

  localparam int LANE_RESET_CYCLES = 20;

  task automatic test_reset_credit_lane();
    int        cards[SLICES];
    bit [31:0] value;

    watchdog_cycles = int'(cycle) + 8000;
    cards = '{5, 10, 23, 28};
    exit_isolation();
    for (int c = 0; c < CARDS; c++) ahb.set_limit(c, 4);
    ahb_sync();
    wait_cycles(40);
    if (returns_waiting(0, CARDS - 1) != 0) fail("credit returns waiting before the core reset");

    // One return on every lane in the first cycle after the reset. The
    // returns are queued in the middle of the last cycle of the reset, as the
    // testbench copy of the pin synchronizer gives it, so the lane driver
    // presents them from the edge that ends the reset.
    fork
      core_reset(LANE_RESET_CYCLES);
      begin
        do @(negedge clk); while (!core_reset_ending);
        for (int k = 0; k < SLICES; k++) begin
          credit_return_t credit;
          credit.card  = cards[k];
          credit.extra = 1;
          credit.due   = cycle;
          lane_queue[k].push_back(credit);
        end
        if (fcr_valid != 0) fail($sformatf("fcr_valid %b in the last cycle of the core reset", fcr_valid));
        @(negedge clk);
        if (core_in_reset || fcr_valid != 4'b1111)
          fail($sformatf("fcr_valid %b in the first cycle after the core reset", fcr_valid));
        @(negedge clk);
        if (fcr_valid != 0) fail($sformatf("fcr_valid %b in the second cycle after the core reset", fcr_valid));
      end
    join

    // Every return dropped at a limit of 0 and counted
    wait_cycles(40);
    for (int k = 0; k < 2; k++) begin
      ahb_read(slice_address(k, OFFSET_RETURN_DROPS), value);
      if (value != 1)
        fail($sformatf("RETURN_DROPS of slice %0d is %0d after a return on lane %0d in the first cycle after the core reset, expected 1",
                       k, value, k));
      ahb.check(count_address(cards[k]), 0, 1);
    end
    ahb_read(ADDR_CREDIT_DROPS, value);
    if (value != 2)
      fail($sformatf("CREDIT_DROPS is %0d after returns on lanes 2 and 3 in the first cycle after the core reset, expected 2",
                     value));
  endtask

  // ==========================================================================
  // Isolation entry and exit in mid-traffic
  // ==========================================================================

  bit switched_dark;

  initial switched_dark = 0;

  always @(posedge clk) begin
    if (switched_dark && (ftx_valid[2] || ftx_valid[3])) fail("copy on ftx2 or ftx3 while isolated");
  end

  task automatic test_isolation();
    longint    entry_start;
    longint    dark_start;
    longint    exit_start;
    int        lost;
    int        drops_low;
    int        drops_high;
    int        discards;
    int        queued17;
    int        empty_before;
    int        empty_after;
    int        seventeen[$];
    int        cells_before;
    int        expected_empty;
    bit [31:0] value;
    int        iso_write;

    watchdog_cycles = 60000;
    standard_setup(12, 4, 2, 6, 32'hFFFF_FFFF);
    return_delay_low  = 10;
    return_delay_high = 90;
    tm_ready_percent  = 90;
    pp_gap_low   = 0;
    pp_gap_high  = 2;
    frx_gap_low  = 0;
    frx_gap_high = 4;
    start_traffic(1000000, 1000000);
    wait_cycles(500);

    // Entry with copies in flight on every port
    entry_start = cycle;
    lost = 0;
    for (int c = 16; c < CARDS; c++) lost -= copies.lost[c];
    enter_isolation();
    void'(copies.flush_optional(16, 31));
    for (int c = 16; c < CARDS; c++) lost += copies.lost[c];
    dark_start = cycle;
    switched_dark = 1;
    $display("isolation entry: %0d copies for cards 16 to 31 not sent", lost);
    ahb.expect_error(slice_address(2, OFFSET_CONTROL), 0, 0, 3'd2);
    ahb.expect_error(limit_address(27), 1, 5, 3'd2);
    ahb.check(slice_address(1, OFFSET_CONTROL), 1, 1);
    ahb.check_range(ADDR_ISO_DISCARDS, "ISO_DISCARDS", 0, lost);

    // Returns to isolated slices are dropped, then the far end settles
    for (int n = 0; n < 3; n++) begin
      credit_return_t credit;
      credit.card  = 16 + n * 5;
      credit.extra = 1;
      credit.due   = cycle;
      lane_queue[credit.card / 8].push_back(credit);
    end
    forget_credits(16, 31);
    wait_cycles(300);
    exit_start = cycle;
    drops_low  = returns_between(2, dark_start, exit_start - 16) + returns_between(3, dark_start, exit_start - 16);
    drops_high = returns_between(2, entry_start, exit_start) + returns_between(3, entry_start, exit_start);
    switched_dark = 0;
    exit_isolation();
    ahb.check_range(ADDR_CREDIT_DROPS, "CREDIT_DROPS", drops_low, drops_high);
    for (int c = 16; c < CARDS; c++) begin
      ahb.check(limit_address(c), 0, 1);
      ahb.set_limit(c, mcr_random::pick(2, 6));
    end
    ahb.check(slice_address(3, OFFSET_CONTROL), 1, 1);
    wait_cycles(400);
    traffic_cells_left = 0;
    frx_cells_left = 0;
    drain(20000);
    void'(copies.flush_optional(16, 31));
    check_credits(16, 31);

    // A cell that waits at ingress for a switched card when isolation starts
    ahb_read(ADDR_ISO_DISCARDS, value);
    discards = int'(value);
    ahb_read(ADDR_ING_EMPTY, value);
    empty_before = int'(value);
    ahb.set_limit(17, 0);
    ahb.set_group(400, 32'h0002_0000);
    ahb.set_group(401, 32'h0002_0008);
    ahb_sync();
    cells_before = stimulus.ingress_serial;
    for (int n = 0; n < 48; n++) begin
      int group;
      group = mcr_random::chance(50) ? 400 : 401;
      seventeen.push_back(group);
      stimulus.send_cell(10'(group), mcr_random::pick(0, 1), mcr_random::pick(0, 1));
    end
    wait_cycles(400);
    if (stimulus.pp_queue.size() == 0) fail("ingress did not hold back cells for a card without credits");
    ahb_read(slice_address(2, OFFSET_QUEUED), value);
    queued17 = int'(value);
    enter_isolation();
    void'(copies.flush_optional(16, 31));
    drain(4000);
    ahb.check_range(ADDR_ISO_DISCARDS, "ISO_DISCARDS", discards + queued17, discards + queued17);
    expected_empty = 0;
    for (int n = queued17; n < seventeen.size(); n++) if (seventeen[n] == 400) expected_empty++;
    ahb_read(ADDR_ING_EMPTY, value);
    empty_after = int'(value);
    if (empty_after - empty_before != expected_empty)
      fail($sformatf("ING_EMPTY rose by %0d, expected %0d (%0d queued for card 17)",
                     empty_after - empty_before, expected_empty, queued17));

    // ISOLATE written during a sequence is acted on after it
    ahb_sync();
    switched_known = 0;
    mask_state = 2;
    ahb_pipelined = 1;
    iso_write = ahb.post(ADDR_ISO_CTRL, 1, 0, 3'd2, EXPECT_OKAY);
    iso_write = ahb.post(ADDR_ISO_CTRL, 1, 1, 3'd2, EXPECT_OKAY);
    iso_write = ahb.post(ADDR_ISO_CTRL, 1, 0, 3'd2, EXPECT_OKAY);
    ahb_wait(iso_write);
    ahb_pipelined = 0;
    poll_iso(0);
    switched_known = 1;
    switched_blocked = 0;
    registers.switched_reset();
    ahb.check(ADDR_ISO_CTRL, 0, 1);

    // The same entry with a copy granted in its one-cycle reset
    test_short_reset();
  endtask

  // ==========================================================================
  // Errors at ingress and fabric receive
  // ==========================================================================

  task automatic test_errors();
    watchdog_cycles = 30000;

    // Still isolated after reset: cards 16 to 31 are masked
    for (int c = 0; c < 16; c++) ahb.set_limit(c, mcr_random::pick(2, 4));
    ahb.set_group(10, 32'h0010_0001);
    ahb.set_group(11, 32'h0010_0000);
    ahb.set_group(12, 32'h0000_0000);
    ahb.set_group(13, 32'h0000_8200);
    ahb.set_port(600, 64'h0);
    ahb.set_port(601, 64'h8000_0000_0000_0001);
    ahb.set_port(602, 64'hFFFF_FFFF_FFFF_FFFF);
    ahb_sync();
    tm_ready_percent = 70;
    for (int n = 0; n < 30; n++) begin
      case (mcr_random::pick(0, 5))
        0: stimulus.send_packet(10'(13), 1);
        1: stimulus.send_packet(10'(13), mcr_random::pick(3, 4));
        default: stimulus.send_cell(10'(mcr_random::pick(10, 13)), mcr_random::pick(0, 3), mcr_random::pick(0, 3));
      endcase
    end
    for (int n = 0; n < 40; n++)
      stimulus.send_frx(10'(mcr_random::pick(600, 602)), frx_kind_e'(mcr_random::pick(0, 3)), mcr_random::pick(0, 3), mcr_random::pick(0, 2));
    drain(8000);
    check_counters(0, 0, 0, 0);
    check_credits(0, 15);

    // Errors mixed into traffic with every card active
    standard_setup(8, 4, 2, 5, 32'hFFFF_FFFF);
    frx_groups.push_back(600);
    frx_error_percent = 30;
    pp_gap_low  = 0;
    pp_gap_high = 2;
    frx_gap_low  = 0;
    frx_gap_high = 1;
    tm_ready_percent = 60;
    start_traffic(120, 200);
    for (int n = 0; n < 10; n++) begin
      wait_cycles(mcr_random::pick(20, 60));
      stimulus.send_packet(10'(traffic_groups[0]), mcr_random::chance(50) ? 1 : 3);
    end
    wait (traffic_cells_left == 0 && frx_cells_left == 0);
    drain(10000);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Groups that differ from a base in one address bit each read back their own entry
  task automatic table_sweep();
    int groups[$];
    int bases[4];
    bases = '{0, 32'h155, 32'h2AA, 32'h3FF};
    foreach (bases[b]) begin
      groups.push_back(bases[b]);
      for (int bit_index = 0; bit_index < 10; bit_index++) groups.push_back(bases[b] ^ (1 << bit_index));
    end
    foreach (groups[n]) begin
      ahb.set_group(groups[n], 32'hA000_0000 ^ (groups[n] * 32'h0001_0003));
      ahb.set_port(groups[n], {32'h5000_0000 ^ (groups[n] * 32'h0003_0001), 32'h0F00_0000 ^ 32'(groups[n] * 7)});
    end
    foreach (groups[n]) begin
      ahb.check(ADDR_GROUP_TABLE + 16'(groups[n] * 4), 0, 0);
      ahb.check(ADDR_PORT_TABLE + 16'(groups[n] * 8), 0, 0);
      ahb.check(ADDR_PORT_TABLE + 16'(groups[n] * 8 + 4), 0, 0);
    end
    ahb_sync();
  endtask

  task automatic test_regmap();
    bit [15:0] unmapped[$];
    bit [15:0] read_only_registers[$];
    int        id;

    watchdog_cycles = 40000;

    // Reset values
    ahb.check(ADDR_ISO_CTRL, 1, 1);
    ahb.check(ADDR_ISO_STATUS, 1, 1);
    for (bit [15:0] address = ADDR_ING_ERRORS; address <= ADDR_ISO_DISCARDS; address += 4) ahb.check(address, 0, 1);
    for (int k = 0; k < 2; k++) begin
      ahb.check(slice_address(k, OFFSET_CONTROL), 1, 1);
      ahb.check(slice_address(k, OFFSET_QUEUED), 0, 1);
      ahb.check(slice_address(k, OFFSET_RETURN_DROPS), 0, 1);
    end
    for (int c = 0; c < 16; c += 3) begin
      ahb.check(limit_address(c), 0, 1);
      ahb.check(count_address(c), 0, 1);
    end

    // Slices 2 and 3 are closed while isolated
    ahb.expect_error(slice_address(2, OFFSET_CONTROL), 0, 0, 3'd2);
    ahb.expect_error(limit_address(20), 1, 3, 3'd2);
    ahb.expect_error(count_address(31), 0, 0, 3'd2);

    // The upper port word alone commits the cleared holding register
    ahb.write(ADDR_PORT_TABLE + 16'(900 * 8 + 4), 32'hAAAA_5555);
    ahb.check(ADDR_PORT_TABLE + 16'(900 * 8), 32'h0, 1);
    ahb.check(ADDR_PORT_TABLE + 16'(900 * 8 + 4), 32'hAAAA_5555, 1);

    // Sizes, alignment and unmapped addresses
    ahb.set_group(77, 32'h1234_5678);
    ahb.expect_error(ADDR_GROUP_TABLE + 16'(77 * 4), 1, 32'hFFFF_FFFF, 3'd0);
    ahb.expect_error(ADDR_GROUP_TABLE + 16'(77 * 4), 1, 32'hFFFF_FFFF, 3'd1);
    ahb.expect_error(ADDR_GROUP_TABLE + 16'(77 * 4), 1, 32'hFFFF_FFFF, 3'd3);
    ahb.expect_error(ADDR_GROUP_TABLE + 16'(77 * 4), 0, 0, 3'd0);
    ahb.expect_error(ADDR_GROUP_TABLE + 16'(77 * 4 + 1), 1, 32'hFFFF_FFFF, 3'd2);
    ahb.expect_error(ADDR_GROUP_TABLE + 16'(77 * 4 + 2), 0, 0, 3'd2);
    ahb.expect_error(ADDR_ISO_CTRL + 16'd3, 1, 0, 3'd2);
    ahb.check(ADDR_GROUP_TABLE + 16'(77 * 4), 32'h1234_5678, 1);
    ahb.check(ADDR_ISO_CTRL, 1, 1);
    unmapped = '{16'h1000, 16'h1FFC, 16'h4020, 16'h4FFC, 16'h502C, 16'h503C, 16'h5060, 16'h50FC,
                 16'h512C, 16'h5400, 16'h6000, 16'hFFFC};
    foreach (unmapped[n]) begin
      ahb.expect_error(unmapped[n], 0, 0, 3'd2);
      ahb.expect_error(unmapped[n], 1, 32'hFFFF_FFFF, 3'd2);
    end

    // Read-only registers
    read_only_registers = '{ADDR_ISO_STATUS, ADDR_ING_ERRORS, ADDR_ING_EMPTY, ADDR_EGR_ERRORS, ADDR_EGR_EMPTY,
                            ADDR_CREDIT_DROPS, ADDR_ISO_DISCARDS, slice_address(0, OFFSET_QUEUED),
                            slice_address(1, OFFSET_RETURN_DROPS), count_address(0), count_address(13)};
    foreach (read_only_registers[n]) ahb.expect_error(read_only_registers[n], 1, 32'h0000_0001, 3'd2);
    ahb.check(ADDR_ISO_STATUS, 1, 1);
    ahb.check(count_address(0), 0, 1);

    // Reserved bits
    ahb.write(limit_address(4), 32'hFFFF_FF07);
    ahb.check(limit_address(4), 32'h07, 1);
    ahb.check(count_address(4), 32'h07, 1);
    ahb.write(slice_address(0, OFFSET_CONTROL), 32'hFFFF_FFFE);
    ahb.check(slice_address(0, OFFSET_CONTROL), 0, 1);
    ahb.write(slice_address(0, OFFSET_CONTROL), 32'hFFFF_FFFF);
    ahb.check(slice_address(0, OFFSET_CONTROL), 1, 1);
    ahb.write(limit_address(4), 32'h0000_0100);
    ahb.check(count_address(4), 0, 1);

    // IDLE, BUSY and unselected transfers, then pipelined transfers
    id = ahb.post_raw(ADDR_ISO_CTRL, 1, 0, 3'd2, 2'b00, 1, EXPECT_OKAY);
    id = ahb.post_raw(ADDR_ISO_CTRL, 1, 0, 3'd2, 2'b01, 1, EXPECT_OKAY);
    id = ahb.post_raw(ADDR_GROUP_TABLE + 16'(77 * 4), 1, 0, 3'd2, 2'b10, 0, EXPECT_OKAY);
    id = ahb.post_raw(ADDR_GROUP_TABLE + 16'(77 * 4), 1, 0, 3'd2, 2'b11, 0, EXPECT_OKAY);
    ahb_wait(id);
    ahb.check(ADDR_ISO_CTRL, 1, 1);
    ahb.check(ADDR_GROUP_TABLE + 16'(77 * 4), 32'h1234_5678, 1);
    ahb_sync();
    ahb_pipelined = 1;
    id = ahb.post(ADDR_GROUP_TABLE + 16'(78 * 4), 1, 32'hCAFE_0078, 3'd2, EXPECT_MODEL);
    id = ahb.post(ADDR_GROUP_TABLE + 16'(78 * 4), 0, 0, 3'd2, EXPECT_MODEL);
    id = ahb.post(16'h4020, 0, 0, 3'd2, EXPECT_MODEL);
    id = ahb.post(ADDR_GROUP_TABLE + 16'(79 * 4), 1, 32'hCAFE_0079, 3'd2, EXPECT_MODEL);
    id = ahb.post(ADDR_GROUP_TABLE + 16'(79 * 4), 1, 32'hFFFF_0079, 3'd0, EXPECT_MODEL);
    id = ahb.post(ADDR_GROUP_TABLE + 16'(79 * 4), 0, 0, 3'd2, EXPECT_MODEL);
    ahb_wait(id);
    ahb_pipelined = 0;
    if (ahb_result_data[id - 4] != 32'hCAFE_0078) fail($sformatf("pipelined read %h", ahb_result_data[id - 4]));
    if (ahb_result_data[id] != 32'hCAFE_0079) fail($sformatf("pipelined read %h", ahb_result_data[id]));

    // Port entries are whole: a lower word, a refused byte write, then an upper word
    ahb.set_port(901, 64'h0123_4567_89AB_CDEF);
    ahb.write(ADDR_PORT_TABLE + 16'(902 * 8), 32'h1357_9BDF);
    ahb.check(ADDR_PORT_TABLE + 16'(901 * 8), 32'h89AB_CDEF, 1);
    ahb.expect_error(ADDR_PORT_TABLE + 16'(902 * 8), 1, 32'h0000_00FF, 3'd0);
    ahb.expect_error(ADDR_PORT_TABLE + 16'(903 * 8 + 4), 1, 32'h0000_00FF, 3'd1);
    ahb.write(ADDR_PORT_TABLE + 16'(903 * 8 + 4), 32'h2468_ACE0);
    ahb.check(ADDR_PORT_TABLE + 16'(903 * 8), 32'h1357_9BDF, 1);
    ahb.check(ADDR_PORT_TABLE + 16'(903 * 8 + 4), 32'h2468_ACE0, 1);
    ahb.check(ADDR_PORT_TABLE + 16'(901 * 8 + 4), 32'h0123_4567, 1);

    // Group table over its range
    ahb.set_group(0, 32'hFFFF_FFFF);
    ahb.set_group(1023, 32'h8000_0001);
    ahb.check(ADDR_GROUP_TABLE, 32'hFFFF_FFFF, 1);
    ahb.check(ADDR_GROUP_TABLE + 16'hFFC, 32'h8000_0001, 1);

    // Exit, then the switched slices at their reset values
    exit_isolation();
    ahb.check(ADDR_ISO_CTRL, 0, 1);
    for (int k = 2; k < 4; k++) begin
      ahb.check(slice_address(k, OFFSET_CONTROL), 1, 1);
      ahb.check(slice_address(k, OFFSET_QUEUED), 0, 1);
      ahb.check(slice_address(k, OFFSET_RETURN_DROPS), 0, 1);
    end

    // Control and limits of every slice
    for (int k = 0; k < SLICES; k++) begin
      ahb.write(slice_address(k, OFFSET_CONTROL), 0);
      ahb.check(slice_address(k, OFFSET_CONTROL), 0, 1);
      ahb.write(slice_address(k, OFFSET_CONTROL), 1);
      ahb.check(slice_address(k, OFFSET_CONTROL), 1, 1);
    end
    for (int c = 0; c < CARDS; c++) ahb.set_limit(c, 32'h55 ^ c);
    for (int c = 0; c < CARDS; c++) begin
      ahb.check(limit_address(c), 32'h55 ^ c, 1);
      ahb.check(count_address(c), 32'h55 ^ c, 1);
    end
    for (int c = 0; c < CARDS; c++) ahb.set_limit(c, 0);

    // Every address line of both tables, from four starting entries
    table_sweep();
    ahb.check(limit_address(21), 0, 1);
    ahb.check(count_address(30), 0, 1);
    ahb.write(limit_address(30), 32'h0000_00FF);
    ahb.check(count_address(30), 32'hFF, 1);

    // Cells through the written entries
    ahb.set_limit(0, 2);
    ahb.set_limit(30, 2);
    ahb.set_group(77, 32'h4000_0001);
    ahb_sync();
    stimulus.send_cell(77, 0, 0);
    stimulus.send_cell(0, 3, 1);
    for (int c = 1; c < 30; c++) ahb.set_limit(c, 1);
    ahb.set_limit(31, 1);
    stimulus.send_frx(901, FRX_GOOD, 0, 0);
    stimulus.send_frx(903, FRX_GOOD, 2, 3);
    stimulus.send_frx(900, FRX_GOOD, 0, 0);
    drain(4000);
    check_counters(0, 0, 0, 0);

    test_mode_window(200);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // test_mode holds every clock gate open, so each gated register loads in
  // every cycle of the window. The port holding register then takes the AHB
  // write data, SELECT_ENABLE takes bit 0 of the slice write data, and
  // RETURN_DROPS counts every cycle.
  task automatic test_mode_window(int length);
    bit [31:0] drops_before[SLICES];
    bit [31:0] quiet_data;

    for (int k = 0; k < SLICES; k++) ahb_read(slice_address(k, OFFSET_RETURN_DROPS), drops_before[k]);

    // Holding register and slice write data left at other values
    ahb.write(ADDR_PORT_TABLE + 16'(904 * 8), 32'h1357_2468);
    for (int k = 0; k < SLICES; k++) ahb.write(slice_address(k, OFFSET_CONTROL), 1);
    ahb_sync();

    // Window with no transfer and the write data held still
    quiet_data     = 32'hC3A5_5A3C;
    ahb_idle_wdata = quiet_data;
    ahb_idle_hold  = 1;
    repeat (3) @(posedge hclk);
    @(posedge clk);
    test_mode <= 1;
    wait_cycles(length);
    test_mode <= 0;
    wait_cycles(8);
    ahb_idle_hold = 0;

    // Registers loaded in every cycle of the window
    registers.port_holding = quiet_data;
    for (int k = 0; k < SLICES; k++) begin
      registers.select_enable[k] = quiet_data[0];
      registers.credits.drops[k] = int'(16'(drops_before[k] + 32'(length)));
      ahb.check(slice_address(k, OFFSET_CONTROL), 0, 0);
      ahb.check(slice_address(k, OFFSET_RETURN_DROPS), 32'(registers.credits.drops[k]), 1);
    end
    ahb.write(ADDR_PORT_TABLE + 16'(904 * 8 + 4), 32'h0000_0904);
    ahb.check(ADDR_PORT_TABLE + 16'(904 * 8), 0, 0);
    ahb.check(ADDR_PORT_TABLE + 16'(904 * 8 + 4), 32'h0000_0904, 1);
    check_counters(0, 0, 0, 0);

    // Copies leave again once SELECT_ENABLE is set
    for (int k = 0; k < SLICES; k++) ahb.write(slice_address(k, OFFSET_CONTROL), 1);
    for (int c = 0; c < CARDS; c++) ahb.set_limit(c, 2);
    ahb.set_group(78, 32'h8421_1248);
    ahb_sync();
    for (int n = 0; n < 6; n++) stimulus.send_cell(78, 0, 0);
    stimulus.send_frx(901, FRX_GOOD, 0, 0);
    drain(4000);
    check_credits(0, 31);
    check_counters(0, 0, 0, 0);
  endtask

  // ==========================================================================
  // One-cycle reset of slice 3 with a copy granted
  // ==========================================================================

  // ISOLATE written 0 during an entry holds slices 2 and 3 in reset for one
  // cycle. The entry has cleared SELECT_ENABLE by then, so test mode reloads
  // it from the AHB write data during the drain wait, and one credit returned
  // to card 24 lets its copy be granted in the reset cycle itself. The reset
  // must cancel that copy, which test mode would let through the clamps.
  // The offsets are cycles of the RTL pipeline, counted from the first ready
  // at ingress after the mask discards the cells waiting for card 16. Only an
  // entry whose reset falls in phase 0 can grant, so after a miss the next
  // entry is issued on an hclk edge that puts the reset in phase 0. The hclk
  // period is 4.012 clk periods, so such an edge comes within 84 hclk cycles.
  localparam int SHORT_RESET_AT    = 70;
  localparam int RELOAD_FROM       = 42;
  localparam int RELOAD_TO         = 56;
  localparam int RETURN_LEAD       = 10;
  localparam int SHORT_RESET_TRIES = 6;

  task automatic test_short_reset();
    bit [31:0] quiet_data;
    bit [31:0] value;
    bit [31:0] drops_before[SLICES];
    int        discards_before;
    int        empty_before;
    int        queued_switched;
    int        queued_waiting;
    int        entry;
    int        rewrite;
    int        test_cycles;
    int        issue_to_reset;
    longint    issued;
    longint    first_beat;
    longint    mask_seen;
    longint    slice_reset;
    bit        granted;

    if (registers.iso_ctrl) exit_isolation();
    ahb.set_group(420, 32'h0001_0000);
    ahb.set_group(421, 32'h0100_0000);
    ahb_sync();
    quiet_data = 32'h5A3C_C3A5;
    granted = 0;

    for (int attempt = 0; attempt < SHORT_RESET_TRIES && !granted; attempt++) begin
      // Card 24 spends its one credit, card 16 has none
      ahb.set_limit(16, 0);
      ahb.set_limit(24, 1);
      ahb_sync();
      hold_returns[24] = 1;
      stimulus.send_cell(421, 0, 0);
      while (!(ftx3_valid && ftx3_first)) @(posedge clk);
      first_beat = cycle;
      for (int n = 0; n < 3; n++) stimulus.send_cell(421, 0, 0);
      wait_cycles(40);
      for (int n = 0; n < 16; n++) stimulus.send_cell(420, 0, 0);
      wait_cycles(120);
      if (pp_tready || stimulus.pp_queue.size() == 0) fail("short reset: ingress not held by the cells for card 16");

      // Counters before the entry
      for (int k = 0; k < SLICES; k++) ahb_read(slice_address(k, OFFSET_RETURN_DROPS), drops_before[k]);
      ahb_read(slice_address(2, OFFSET_QUEUED), value);
      queued_switched = int'(value);
      queued_waiting = 16 - int'(value);
      ahb.check(slice_address(3, OFFSET_QUEUED), 3, 1);
      queued_switched += 3;
      ahb_read(ADDR_ISO_DISCARDS, value);
      discards_before = int'(value);
      ahb_read(ADDR_ING_EMPTY, value);
      empty_before = int'(value);

      // Issue edge for a reset in phase 0
      if (attempt > 0)
        for (int n = 0; n < 100 && (cycle + 4 + issue_to_reset - first_beat + 5) % 2 != 0; n++) @(posedge hclk);

      // Entry with ISOLATE written 0 during it
      switched_known = 0;
      mask_state = 2;
      copies.make_optional(16, 31);
      ahb_idle_wdata = quiet_data;
      ahb_idle_hold  = 1;
      ahb_pipelined  = 1;
      entry   = ahb.post(ADDR_ISO_CTRL, 1, 1, 3'd2, EXPECT_OKAY);
      rewrite = ahb.post(ADDR_ISO_CTRL, 1, 0, 3'd2, EXPECT_OKAY);
      @(posedge hclk);
      issued = cycle;
      while (!pp_tready) @(posedge clk);
      mask_seen = cycle;
      mask_state = 1;
      ahb_wait(rewrite);
      ahb_pipelined = 0;
      slice_reset = mask_seen + SHORT_RESET_AT;
      issue_to_reset = int'(slice_reset - issued);
      $display("short reset: entry %0d, mask at cycle %0d, writes done at %0d, slice reset at %0d in phase %0d",
               attempt, mask_seen, cycle, slice_reset, (slice_reset - first_beat + 5) % 2);

      // SELECT_ENABLE reloaded by test mode in the drain wait
      if (cycle < mask_seen + RELOAD_FROM && (slice_reset - first_beat + 5) % 2 == 0) begin
        while (cycle < mask_seen + RELOAD_FROM) @(posedge clk);
        test_mode <= 1;
        wait_cycles(RELOAD_TO - RELOAD_FROM);
        test_mode <= 0;

        // One credit, counted in the cycle of the reset
        while (cycle < slice_reset - RETURN_LEAD) @(posedge clk);
        @(negedge clk);
        returns_let_through[24] = 1;

        // Clamps held open while a copy would leave
        while (cycle < slice_reset + 1) @(posedge clk);
        test_mode <= 1;
        for (int n = 1; n <= 20; n++) begin
          if (ftx3_valid) fail($sformatf("ftx3 beat %0d cycles after the one-cycle reset of slice 3", n));
          @(posedge clk);
        end
        test_mode <= 0;
        granted = 1;
      end
      ahb_idle_hold = 0;
      poll_iso(0);
      switched_known   = 1;
      switched_blocked = 0;
      mask_state = 0;
      registers.switched_reset();
      void'(copies.flush_optional(16, 31));

      // Registers loaded in every cycle of test mode
      test_cycles = granted ? RELOAD_TO - RELOAD_FROM + 20 : 0;
      for (int k = 0; k < 2; k++) registers.credits.drops[k] = int'(16'(drops_before[k] + 32'(test_cycles)));
      if (granted) begin
        registers.port_holding = quiet_data;
        foreach (registers.select_enable[k]) registers.select_enable[k] = quiet_data[0];
        for (int k = 2; k < SLICES; k++) registers.credits.drops[k] = 20;
      end
      hold_returns[24] = 0;
      forget_credits(16, 31);
      for (int k = 0; k < SLICES; k++) begin
        ahb.check(slice_address(k, OFFSET_CONTROL), 0, 0);
        ahb.check(slice_address(k, OFFSET_RETURN_DROPS), 32'(registers.credits.drops[k]), 1);
      end
      ahb.check_range(ADDR_ISO_DISCARDS, "ISO_DISCARDS", discards_before + queued_switched, discards_before + queued_switched);
      ahb.check_range(ADDR_ING_EMPTY, "ING_EMPTY", empty_before + queued_waiting, empty_before + queued_waiting);
    end
    if (!granted) fail($sformatf("short reset: no entry of %0d put the reset in a phase-0 cycle", SHORT_RESET_TRIES));
    ahb_sync();
  endtask
