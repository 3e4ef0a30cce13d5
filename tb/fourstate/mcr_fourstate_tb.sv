// ============================================================================
// mcr_fourstate_tb.sv: four-state reset and switched-off runs of mcr_top
// ============================================================================

`timescale 1ns/1ps

module mcr_fourstate_tb;

    // ========================================================================
    // Ports of the block
    // ========================================================================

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

    // Single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // Unpacked arrays of the RTL, which a VCD does not hold, or the flops of
    // the netlist under their RTL names. Either gives corrupt_switched().
`ifdef FOURSTATE_NETLIST
    `include "netlist_probes.vh"
`else
    `include "memory_probes.vh"
`ifdef FOURSTATE_SWITCHED_STATE
    `include "switched_state.vh"
`else
    task automatic corrupt_switched();
        fail("this build has no power-off list of slices 2 and 3");
    endtask
    `define SWITCHED_SAMPLE 1'bx
`endif
`endif

    // ========================================================================
    // Run control
    // ========================================================================

    localparam logic [15:0] ADDR_GROUP_TABLE  = 16'h0000;
    localparam logic [15:0] ADDR_PORT_TABLE   = 16'h2000;
    localparam logic [15:0] ADDR_ISO_CTRL     = 16'h4000;
    localparam logic [15:0] ADDR_ISO_STATUS   = 16'h4004;
    localparam logic [15:0] ADDR_ING_ERRORS   = 16'h4008;
    localparam logic [15:0] ADDR_ING_EMPTY    = 16'h400C;
    localparam logic [15:0] ADDR_EGR_ERRORS   = 16'h4010;
    localparam logic [15:0] ADDR_EGR_EMPTY    = 16'h4014;
    localparam logic [15:0] ADDR_CREDIT_DROPS = 16'h4018;
    localparam logic [15:0] ADDR_ISO_DISCARDS = 16'h401C;
    localparam logic [15:0] ADDR_SLICE        = 16'h5000;

    logic   arguments_read;
    string  run_name;
    string  fault;
    string  vcd_file;
    integer seed;
    integer errors;
    integer core_reset_cycles;
    integer ahb_reset_cycles;
    longint cycle;

    // Reset-end markers for the VCD judge, checking at the later of the two.
    // A slice's reset ends two clk edges after the core's.
    logic   core_checking;
    logic   slice_checking;
    logic   ahb_checking;
    logic   checking;

    // Idle inputs: X in the short run, known noise in the 16-card runs
    logic   idle_unknown;

    // Events for the reference model replay (mcr_fourstate_model.sv)
    string  trace_file;
    integer trace;

    // Cards 16 to 31: masked at ingress (no copy expected), isolated (ftx2
    // and ftx3 idle), credits held back by the far end
    logic   upper_masked;
    logic   upper_isolated;
    logic   upper_returns_held;
    integer gap_range;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        if (errors == 100) begin
            $display("BENCH %s: %0d errors, stopped", run_name, errors);
            $finish;
        end
    endtask

    task automatic trace_line(input string line);
        if (trace != 0) $fdisplay(trace, "%s", line);
    endtask

    function automatic logic [511:0] random_beat(input integer serial, input logic [31:0] tag);
        logic [511:0] value;
        for (int word = 0; word < 16; word++) begin
            value[32 * word +: 32] = $random(seed);
        end
        value[31:0]  = serial;
        value[63:32] = tag;
        return value;
    endfunction

    function automatic logic [511:0] idle_beat();
        return idle_unknown ? 512'bx : {16{32'h5A5A_0000 | (cycle[15:0] * 16'd37)}};
    endfunction

    // ========================================================================
    // CRC-32/BZIP2 over header, beat 0 and beat 1
    // ========================================================================

    function automatic logic [31:0] copy_crc(input logic [15:0] header, input logic [511:0] beat0,
                                             input logic [511:0] beat1);
        logic [31:0]   crc;
        logic [1039:0] message;
        message = {header, beat0, beat1};
        crc = 32'hFFFF_FFFF;
        for (int index = 1039; index >= 0; index--) begin
            crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ message[index]) ? 32'h04C1_1DB7 : 32'h0);
        end
        return ~crc;
    endfunction

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // hclk runs 0.3% slow against four clk periods, as in the main testbench
    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #0.37;
        forever #2.006 hclk = ~hclk;
    end

    initial cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        core_checking  = 1'b0;
        slice_checking = 1'b0;
        ahb_checking   = 1'b0;
        checking      = 1'b0;
        rst_n         = 1'b0;
        hresetn       = 1'b0;
    end

    // Both pins are low from power-up for their minimum lengths. Each
    // internal reset ends at the second edge of its clock after its pin rises.
    task automatic apply_resets();
        fork
            begin
                repeat (core_reset_cycles) @(posedge clk);
                rst_n <= 1'b1;
                repeat (2) @(posedge clk);
                core_checking = 1'b1;
                repeat (2) @(posedge clk);
                slice_checking = 1'b1;
            end
            begin
                repeat (ahb_reset_cycles) @(posedge hclk);
                hresetn <= 1'b1;
                repeat (2) @(posedge hclk);
                ahb_checking = 1'b1;
            end
        join
        checking = 1'b1;
    endtask

    // ========================================================================
    // Test inputs
    // ========================================================================

    initial begin
        scan_en   = 1'b0;
        test_mode = 1'b0;
    end

    // Chains are stitched in the layout, so scan_in is read by nothing here
    always @(posedge clk) begin
        scan_in        <= idle_unknown ? 'x : 5'(cycle);
        scan_in_slice0 <= idle_unknown ? 'x : 8'(cycle);
        scan_in_slice1 <= idle_unknown ? 'x : 8'(cycle);
        scan_in_slice2 <= idle_unknown ? 'x : 8'(cycle);
        scan_in_slice3 <= idle_unknown ? 'x : 8'(cycle);
    end

    // ========================================================================
    // Packet processor driver
    // ========================================================================

    localparam int MAX_CELLS = 256;

    logic [511:0] cell_beat0 [MAX_CELLS];
    logic [511:0] cell_beat1 [MAX_CELLS];
    logic [9:0]   cell_group [MAX_CELLS];
    logic [31:0]  group_cards [1024];

    integer cells_posted;
    integer cells_sent;
    integer pp_beat;
    integer pp_gap;

    // Beat 0 as accepted on the pins, for the trace
    logic [511:0] accepted_beat0;
    logic [9:0]   accepted_group;
    longint       accepted_cycle;

    // Expected copies, one list of cell serials for each card
    integer expected [32][MAX_CELLS];
    integer expected_head [32];
    integer expected_tail [32];
    integer copies_expected;
    integer empty_cells;

    initial begin
        cells_posted = 0;
        cells_sent   = 0;
        pp_beat      = 0;
        pp_gap       = 0;
        pp_tvalid    = 1'b0;
        for (int card = 0; card < 32; card++) begin
            expected_head[card] = 0;
            expected_tail[card] = 0;
        end
        copies_expected    = 0;
        empty_cells        = 0;
        upper_masked       = 1'b1;
        upper_isolated     = 1'b1;
        upper_returns_held = 1'b0;
        gap_range          = 3;
    end

    task automatic post_cell(input logic [9:0] group);
        cell_beat0[cells_posted] = random_beat(cells_posted, 32'hA5C3_0000);
        cell_beat1[cells_posted] = random_beat(cells_posted, 32'hA5C3_FFFF);
        cell_group[cells_posted] = group;
        cells_posted = cells_posted + 1;
    endtask

    // Cell driver, noise on tuser of beat 1
    always @(posedge clk) begin
        if (pp_tvalid && pp_tready) begin
            if (pp_beat == 0) begin
                accepted_beat0 = pp_tdata;
                accepted_group = pp_tuser;
                accepted_cycle = cycle;
            end else begin
                logic [31:0] cards;
                trace_line($sformatf("cell %0d %0d %h %h %h", accepted_cycle, cycle, accepted_group,
                                     accepted_beat0, pp_tdata));
                cards = group_cards[cell_group[cells_sent]] & (upper_masked ? 32'h0000_FFFF : 32'hFFFF_FFFF);
                if (cards == 0) empty_cells = empty_cells + 1;
                for (int card = 0; card < 32; card++) begin
                    if (cards[card]) begin
                        expected[card][expected_tail[card]] = cells_sent;
                        expected_tail[card] = expected_tail[card] + 1;
                        copies_expected = copies_expected + 1;
                    end
                end
                cells_sent = cells_sent + 1;
                pp_gap = $unsigned($random(seed)) % gap_range;
            end
            pp_beat = 1 - pp_beat;
        end

        if (pp_gap > 0 && pp_beat == 0) begin
            pp_gap = pp_gap - 1;
        end

        if (cells_sent < cells_posted && pp_gap == 0) begin
            pp_tvalid <= 1'b1;
            pp_tdata  <= pp_beat == 0 ? cell_beat0[cells_sent] : cell_beat1[cells_sent];
            pp_tlast  <= pp_beat == 1;
            pp_tuser  <= pp_beat == 0 ? cell_group[cells_sent] : 10'($random(seed));
        end else begin
            pp_tvalid <= 1'b0;
            pp_tdata  <= idle_beat();
            pp_tlast  <= idle_unknown ? 1'bx : cycle[0];
            pp_tuser  <= idle_unknown ? 'x : 10'(cycle * 7);
        end
    end

    // ========================================================================
    // Fabric far end: copies and credit returns
    // ========================================================================

    integer       card_limit [32];
    integer       outstanding [32];
    integer       copies_received;
    logic         far_open [4];
    logic [15:0]  far_header [4];
    logic [511:0] far_beat0 [4];

    // Returns wait in a ring of due cycles, one ring for each lane
    localparam int RING = 64;

    longint       return_due [4][RING];
    integer       return_card [4][RING];
    integer       return_head [4];
    integer       return_tail [4];
    integer       stray_returns;
    integer       stray_posted;

    initial begin
        copies_received = 0;
        stray_returns   = 0;
        stray_posted    = 0;
        for (int port = 0; port < 4; port++) begin
            far_open[port]    = 1'b0;
            return_head[port] = 0;
            return_tail[port] = 0;
        end
        for (int card = 0; card < 32; card++) begin
            card_limit[card]  = 0;
            outstanding[card] = 0;
        end
        fcr_valid = 4'b0000;
    end

    task automatic take_beat(input integer port, input logic valid, input logic first, input logic last,
                             input logic [15:0] header, input logic [511:0] data, input logic [31:0] crc);
        integer card;
        integer serial;
        if (!valid) begin
            if (far_open[port]) fail($sformatf("ftx%0d copy without its last beat", port));
            if (header !== 0 || data !== 0 || crc !== 0) fail($sformatf("ftx%0d idle with a field other than 0", port));
            far_open[port] = 1'b0;
            return;
        end
        if (first === last) begin
            fail($sformatf("ftx%0d beat with first %b and last %b", port, first, last));
            return;
        end
        if (first) begin
            far_open[port]   = 1'b1;
            far_header[port] = header;
            far_beat0[port]  = data;
            card = header[15:11];
            if (card / 8 != port) begin
                fail($sformatf("card %0d on ftx%0d", card, port));
                return;
            end
            outstanding[card] = outstanding[card] + 1;
            if (outstanding[card] > card_limit[card]) fail($sformatf("card %0d: copy without a credit", card));
            return;
        end
        if (!far_open[port]) begin
            fail($sformatf("ftx%0d last beat without a first beat", port));
            return;
        end
        far_open[port] = 1'b0;
        card   = far_header[port][15:11];
        serial = far_beat0[port][31:0];
        trace_line($sformatf("copy %0d %0d %h %h %h %h", cycle, port, far_header[port], crc, far_beat0[port], data));
        if (expected_head[card] == expected_tail[card]) begin
            fail($sformatf("card %0d: copy of cell %0d not expected", card, serial));
            return;
        end
        if (expected[card][expected_head[card]] != serial) begin
            fail($sformatf("card %0d: cell %0d, expected cell %0d", card, serial, expected[card][expected_head[card]]));
            return;
        end
        expected_head[card] = expected_head[card] + 1;
        if (far_header[port][10:1] !== cell_group[serial] || far_header[port][0] !== 1'b0)
            fail($sformatf("card %0d cell %0d: header %h", card, serial, far_header[port]));
        if (far_beat0[port] !== cell_beat0[serial] || data !== cell_beat1[serial])
            fail($sformatf("card %0d cell %0d: data differs", card, serial));
        if (crc !== copy_crc(far_header[port], far_beat0[port], data))
            fail($sformatf("card %0d cell %0d: crc %h", card, serial, crc));
        copies_received = copies_received + 1;
        if (port >= 2 && upper_returns_held) return;
        return_due[port][return_tail[port] % RING]  = cycle + 5 + $unsigned($random(seed)) % 20;
        return_card[port][return_tail[port] % RING] = card;
        return_tail[port] = return_tail[port] + 1;
    endtask

    always @(posedge clk) begin
        if (checking) begin
            take_beat(0, ftx0_valid, ftx0_first, ftx0_last, ftx0_header, ftx0_data, ftx0_crc);
            take_beat(1, ftx1_valid, ftx1_first, ftx1_last, ftx1_header, ftx1_data, ftx1_crc);
            if (upper_isolated) begin
                if (ftx2_valid !== 1'b0 || ftx3_valid !== 1'b0) fail("ftx2 or ftx3 valid while isolated");
            end else begin
                take_beat(2, ftx2_valid, ftx2_first, ftx2_last, ftx2_header, ftx2_data, ftx2_crc);
                take_beat(3, ftx3_valid, ftx3_first, ftx3_last, ftx3_header, ftx3_data, ftx3_crc);
            end
        end
    end

    // Stray returns on lanes 2 and 3 go to isolated slices, which drop and
    // count them
    always @(posedge clk) begin
        logic [3:0]  lane_valid;
        logic [11:0] lane_card;
        lane_valid = 4'b0000;
        lane_card  = idle_unknown ? 'x : 12'(cycle * 5);
        for (int lane = 0; lane < 4; lane++) begin
            if (return_head[lane] != return_tail[lane] && return_due[lane][return_head[lane] % RING] <= cycle) begin
                lane_valid[lane] = 1'b1;
                lane_card[3 * lane +: 3] = return_card[lane][return_head[lane] % RING] % 8;
                outstanding[return_card[lane][return_head[lane] % RING]]--;
                return_head[lane] = return_head[lane] + 1;
            end
        end
        if (stray_posted > 0 && cycle % 7 == 0 && return_head[2] == return_tail[2] &&
            return_head[3] == return_tail[3]) begin
            lane_valid[3:2] = 2'b11;
            lane_card[11:6] = 6'(cycle);
            stray_posted  = stray_posted - 1;
            stray_returns = stray_returns + 2;
        end
        fcr_valid <= lane_valid;
        fcr_card  <= lane_card;
    end

    // ========================================================================
    // Fabric receive driver and traffic manager sink
    // ========================================================================

    localparam int MAX_FRX = 64;

    logic [15:0]  frx_cell_header [MAX_FRX];
    logic [511:0] frx_cell_beat0 [MAX_FRX];
    logic [511:0] frx_cell_beat1 [MAX_FRX];
    logic [63:0]  port_bitmap [1024];
    integer       frx_posted;
    integer       frx_sent;
    integer       frx_beat;
    integer       tm_cells;
    integer       tm_beat;
    integer       tm_ready_percent;

    initial begin
        frx_posted       = 0;
        frx_sent         = 0;
        frx_beat         = 0;
        tm_cells         = 0;
        tm_beat          = 0;
        tm_ready_percent = 100;
        frx_valid        = 1'b0;
        tm_ready         = 1'b1;
    end

    task automatic post_frx(input logic [9:0] group);
        frx_cell_header[frx_posted] = {5'($random(seed)), group, 1'b0};
        frx_cell_beat0[frx_posted]  = random_beat(frx_posted, 32'h5A3C_0000);
        frx_cell_beat1[frx_posted]  = random_beat(frx_posted, 32'h5A3C_FFFF);
        frx_posted = frx_posted + 1;
    endtask

    always @(posedge clk) begin
        if (frx_valid && frx_ready) begin
            if (frx_beat == 1) frx_sent = frx_sent + 1;
            frx_beat = 1 - frx_beat;
        end
        if (frx_sent < frx_posted) begin
            frx_valid  <= 1'b1;
            frx_first  <= frx_beat == 0;
            frx_last   <= frx_beat == 1;
            frx_header <= frx_beat == 0 ? frx_cell_header[frx_sent] : 16'(cycle);
            frx_data   <= frx_beat == 0 ? frx_cell_beat0[frx_sent] : frx_cell_beat1[frx_sent];
            frx_crc    <= frx_beat == 1 ? copy_crc(frx_cell_header[frx_sent], frx_cell_beat0[frx_sent],
                                                   frx_cell_beat1[frx_sent]) : 32'(cycle);
        end else begin
            frx_valid  <= 1'b0;
            frx_first  <= idle_unknown ? 1'bx : cycle[1];
            frx_last   <= idle_unknown ? 1'bx : cycle[0];
            frx_header <= idle_unknown ? 'x : 16'(cycle * 13);
            frx_data   <= idle_beat();
            frx_crc    <= idle_unknown ? 'x : 32'(cycle * 977);
        end
    end

    always @(posedge clk) begin
        logic [63:0] bitmap;
        if (checking && tm_valid === 1'b1 && tm_ready === 1'b1) begin
            if (tm_cells >= frx_sent + 1) begin
                fail("tm beat without a received cell");
            end else begin
                bitmap = port_bitmap[frx_cell_header[tm_cells][10:1]];
                if (tm_first !== (tm_beat == 0) || tm_last !== (tm_beat == 1))
                    fail($sformatf("tm beat %0d with first %b and last %b", tm_beat, tm_first, tm_last));
                if (tm_data !== (tm_beat == 0 ? frx_cell_beat0[tm_cells] : frx_cell_beat1[tm_cells]))
                    fail($sformatf("tm cell %0d beat %0d: data differs", tm_cells, tm_beat));
                if (tm_bitmap !== bitmap || tm_copies !== 7'($countones(bitmap)))
                    fail($sformatf("tm cell %0d: bitmap %h copies %0d", tm_cells, tm_bitmap, tm_copies));
                if (tm_beat == 1) tm_cells = tm_cells + 1;
                tm_beat = 1 - tm_beat;
            end
        end
        tm_ready <= ($unsigned($random(seed)) % 100) < tm_ready_percent;
    end

    // ========================================================================
    // AHB-Lite master, one transfer at a time
    // ========================================================================

    initial begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr  = 'x;
        ahb_hwrite = 1'bx;
        ahb_hsize  = 'x;
        ahb_hwdata = 'x;
    end

    task automatic ahb_idle();
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr  <= idle_unknown ? 'x : 16'(cycle * 4);
        ahb_hwrite <= idle_unknown ? 1'bx : cycle[1];
        ahb_hsize  <= idle_unknown ? 'x : 3'd2;
    endtask

    task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error);
        @(posedge hclk);
        while (ahb_hreadyout !== 1'b1) @(posedge hclk);
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr  <= address;
        ahb_hwrite <= write;
        ahb_hsize  <= 3'd2;
        if (write) trace_line($sformatf("write_start %0d %h %h", cycle, address, write_data));
        @(posedge hclk);
        ahb_idle();
        ahb_hwdata <= write ? write_data : (idle_unknown ? 'x : 32'(cycle));
        @(posedge hclk);
        for (int waits = 0; ahb_hreadyout !== 1'b1; waits++) begin
            if (waits == 200) begin
                fail($sformatf("AHB %h not completed in 200 hclk cycles", address));
                break;
            end
            @(posedge hclk);
        end
        error     = ahb_hresp;
        read_data = ahb_hrdata;
        if (write && error === 1'b0) trace_line($sformatf("write_done %0d %h %h", cycle, address, write_data));
        else if (write) trace_line($sformatf("write_undo %0d %h", cycle, address));
        ahb_hwdata <= idle_unknown ? 'x : 32'(cycle * 40503);
    endtask

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        ahb_transfer(address, 1'b1, data, unused, error);
        if (error !== 1'b0) fail($sformatf("AHB write %h: response %b", address, error));
    endtask

    task automatic ahb_expect(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] data;
        logic        error;
        ahb_transfer(address, 1'b0, 32'h0, data, error);
        if (error !== 1'b0) fail($sformatf("AHB read %h: response %b", address, error));
        else if (data !== value) fail($sformatf("AHB read %h: %h, expected %h", address, data, value));
    endtask

    task automatic ahb_expect_error(input logic [15:0] address, input logic write);
        logic [31:0] data;
        logic        error;
        ahb_transfer(address, write, 32'h0000_0003, data, error);
        if (error !== 1'b1) fail($sformatf("AHB %s %h: response %b, expected ERROR", write ? "write" : "read",
                                           address, error));
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic read_reset_values();
        ahb_expect(ADDR_ISO_CTRL, 32'h1);
        ahb_expect(ADDR_ISO_STATUS, 32'h1);
        ahb_expect(ADDR_ING_ERRORS, 32'h0);
        ahb_expect(ADDR_ING_EMPTY, 32'h0);
        ahb_expect(ADDR_EGR_ERRORS, 32'h0);
        ahb_expect(ADDR_EGR_EMPTY, 32'h0);
        ahb_expect(ADDR_CREDIT_DROPS, 32'h0);
        ahb_expect(ADDR_ISO_DISCARDS, 32'h0);
        for (int slice = 0; slice < 2; slice++) begin
            ahb_expect(ADDR_SLICE + 16'(slice * 16'h100) + 16'h20, 32'h1);
            ahb_expect(ADDR_SLICE + 16'(slice * 16'h100) + 16'h24, 32'h0);
            ahb_expect(ADDR_SLICE + 16'(slice * 16'h100) + 16'h28, 32'h0);
            ahb_expect(ADDR_SLICE + 16'(slice * 16'h100) + 16'h00, 32'h0);
            ahb_expect(ADDR_SLICE + 16'(slice * 16'h100) + 16'h5C, 32'h0);
        end
        ahb_expect_error(ADDR_SLICE + 16'h220, 1'b0);
        ahb_expect_error(ADDR_SLICE + 16'h300, 1'b1);
        ahb_expect_error(ADDR_ISO_STATUS, 1'b1);
    endtask

    // Idle after both resets, with every unqualified input unknown
    task automatic run_short();
        repeat (12) @(posedge hclk);
        read_reset_values();
        repeat (200) @(posedge clk);
    endtask

    // The kit's macro model returns X for a word never written, where a
    // powered macro returns some value. A write to the group or port table
    // returns the old word into table_read_data, so both tables start with
    // random words to keep those X out of this run.
    task automatic fill_tables();
`ifdef FOURSTATE_NETLIST
        for (int word = 0; word < 256; word++) begin
            dut.\u_ingress.g_macro[0].u_table.u_macro .mem[word] = $random(seed);
            dut.\u_ingress.g_macro[1].u_table.u_macro .mem[word] = $random(seed);
            dut.\u_ingress.g_macro[2].u_table.u_macro .mem[word] = $random(seed);
            dut.\u_ingress.g_macro[3].u_table.u_macro .mem[word] = $random(seed);
            dut.\u_egress.g_macro[0].u_table.u_macro .mem[word] = {$random(seed), $random(seed)};
            dut.\u_egress.g_macro[1].u_table.u_macro .mem[word] = {$random(seed), $random(seed)};
            dut.\u_egress.g_macro[2].u_table.u_macro .mem[word] = {$random(seed), $random(seed)};
            dut.\u_egress.g_macro[3].u_table.u_macro .mem[word] = {$random(seed), $random(seed)};
        end
`else
        for (int word = 0; word < 256; word++) begin
            dut.u_ingress.g_macro[0].u_table.u_macro.mem[word] = $random(seed);
            dut.u_ingress.g_macro[1].u_table.u_macro.mem[word] = $random(seed);
            dut.u_ingress.g_macro[2].u_table.u_macro.mem[word] = $random(seed);
            dut.u_ingress.g_macro[3].u_table.u_macro.mem[word] = $random(seed);
            dut.u_egress.g_macro[0].u_table.u_macro.mem[word] = {$random(seed), $random(seed)};
            dut.u_egress.g_macro[1].u_table.u_macro.mem[word] = {$random(seed), $random(seed)};
            dut.u_egress.g_macro[2].u_table.u_macro.mem[word] = {$random(seed), $random(seed)};
            dut.u_egress.g_macro[3].u_table.u_macro.mem[word] = {$random(seed), $random(seed)};
        end
`endif
    endtask

    // Slices 2 and 3 unpowered for the whole run, traffic for cards 0 to 15
    task automatic run_cards16();
        logic [9:0] groups [8];
        logic [9:0] port_groups [2];
        integer     drain;

        repeat (12) @(posedge hclk);
        ahb_expect(ADDR_ISO_CTRL, 32'h1);
        ahb_expect(ADDR_ISO_STATUS, 32'h1);

        // Groups, with cards 16 to 31 in some of them
        groups[0] = 10'd1;   group_cards[1]   = 32'h0000_0001;
        groups[1] = 10'd34;  group_cards[34]  = 32'h0000_0208;
        groups[2] = 10'd77;  group_cards[77]  = 32'h0000_FFFF;
        groups[3] = 10'd300; group_cards[300] = 32'h0010_0020;
        groups[4] = 10'd513; group_cards[513] = 32'h8001_0000;
        groups[5] = 10'd640; group_cards[640] = 32'h0000_8180;
        groups[6] = 10'd901; group_cards[901] = 32'h0000_5456;
        groups[7] = 10'd1023; group_cards[1023] = 32'hFFFF_FFFF;
        for (int index = 0; index < 8; index++) begin
            ahb_write(ADDR_GROUP_TABLE + 16'(groups[index] * 4), group_cards[groups[index]]);
            group_cards[groups[index]] = group_cards[groups[index]] & 32'h0000_FFFF;
        end
        for (int card = 0; card < 16; card++) begin
            card_limit[card] = 1 + card % 4;
            ahb_write(ADDR_SLICE + 16'((card / 8) * 16'h100 + (card % 8) * 4), card_limit[card]);
        end

        // Port bitmaps for the fabric receive cells
        port_groups[0] = 10'd5;   port_bitmap[5]   = 64'h8000_0001_0000_0003;
        port_groups[1] = 10'd600; port_bitmap[600] = 64'h0000_00F0_FFFF_0000;
        foreach (port_groups[index]) begin
            ahb_write(ADDR_PORT_TABLE + 16'(port_groups[index] * 8), port_bitmap[port_groups[index]][31:0]);
            ahb_write(ADDR_PORT_TABLE + 16'(port_groups[index] * 8 + 4), port_bitmap[port_groups[index]][63:32]);
        end

        // Switched slices stay out of reach
        ahb_expect_error(ADDR_SLICE + 16'h200, 1'b1);
        ahb_expect_error(ADDR_SLICE + 16'h324, 1'b0);

        // Traffic
        tm_ready_percent = 70;
        for (int count = 0; count < 64; count++) begin
            post_cell(groups[$unsigned($random(seed)) % 8]);
        end
        for (int count = 0; count < 16; count++) post_frx(port_groups[count % 2]);
        stray_posted = 6;

        drain = 0;
        while ((copies_received < copies_expected || cells_sent < cells_posted || tm_cells < frx_posted ||
                stray_posted > 0 || return_head[0] != return_tail[0] || return_head[1] != return_tail[1]) &&
               drain < 4000) begin
            @(posedge clk);
            drain = drain + 1;
        end
        repeat (40) @(posedge clk);
        if (copies_received != copies_expected || cells_sent != cells_posted || tm_cells != frx_posted)
            fail($sformatf("traffic incomplete: %0d of %0d cells sent, %0d of %0d copies, %0d of %0d tm cells",
                           cells_sent, cells_posted, copies_received, copies_expected, tm_cells, frx_posted));

        // Counters and credits after the traffic
        ahb_expect(ADDR_ISO_STATUS, 32'h1);
        ahb_expect(ADDR_ING_ERRORS, 32'h0);
        ahb_expect(ADDR_ING_EMPTY, 32'(empty_cells));
        ahb_expect(ADDR_EGR_ERRORS, 32'h0);
        ahb_expect(ADDR_EGR_EMPTY, 32'h0);
        ahb_expect(ADDR_CREDIT_DROPS, 32'(stray_returns));
        ahb_expect(ADDR_ISO_DISCARDS, 32'h0);
        for (int card = 0; card < 16; card += 5) begin
            ahb_expect(ADDR_SLICE + 16'((card / 8) * 16'h100 + 16'h40 + (card % 8) * 4), 32'(card_limit[card]));
        end
        $display("BENCH traffic: %0d cells (%0d without a card left), %0d copies to cards 0 to 15, %0d tm cells, %0d stray returns",
                 cells_sent, empty_cells, copies_received, tm_cells, stray_returns);
    endtask

    // ========================================================================
    // 16-card run with VDD_SW switched off and on again
    // ========================================================================

    localparam logic [15:0] SLICE_CONTROL      = 16'h20;
    localparam logic [15:0] SLICE_QUEUED       = 16'h24;
    localparam logic [15:0] SLICE_CREDIT_COUNT = 16'h40;

    localparam int UPPER_CARDS = 4;
    localparam int UPPER_LIMIT = 2;

    integer upper_card [UPPER_CARDS] = '{16, 21, 26, 31};
    longint last_activity;

    always @(posedge clk) begin
        if ((pp_tvalid && pp_tready) || ftx0_valid === 1'b1 || ftx1_valid === 1'b1 || ftx2_valid === 1'b1 ||
            ftx3_valid === 1'b1 || (tm_valid === 1'b1 && tm_ready === 1'b1) || fcr_valid != 0)
            last_activity <= cycle;
    end

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
        logic error;
        ahb_transfer(address, 1'b0, 32'h0, data, error);
        if (error !== 1'b0) fail($sformatf("AHB read %h: response %b", address, error));
    endtask

    task automatic wait_status(input logic [31:0] value);
        logic [31:0] status;
        for (int polls = 0; polls < 20; polls++) begin
            ahb_read(ADDR_ISO_STATUS, status);
            if (status === value) return;
        end
        fail($sformatf("ISO_STATUS %h after 20 reads, expected %h", status, value));
    endtask

    // Nothing accepted, sent, taken or returned for 64 cycles, longer than a
    // credit's round trip
    initial last_activity = 0;

    task automatic wait_quiet(input string phase);
        integer waited;
        longint started;
        waited  = 0;
        started = cycle;
        while ((last_activity > started ? cycle - last_activity : cycle - started) < 64 && waited < 4000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (waited == 4000) fail($sformatf("%s: traffic still running after 4000 cycles", phase));
    endtask

    task automatic write_upper_limits();
        for (int index = 0; index < UPPER_CARDS; index++) begin
            integer card;
            card = upper_card[index];
            card_limit[card]  = UPPER_LIMIT;
            outstanding[card] = 0;
            ahb_write(ADDR_SLICE + 16'((card / 8) * 16'h100 + (card % 8) * 4), UPPER_LIMIT);
        end
    endtask

    task automatic run_cards16_switch();
        logic [9:0]  lower_groups [5];
        logic [31:0] queued [2];
        integer      discarded;
        integer      waiting_cells;
        integer      upper_copies;

        gap_range = 1;
        repeat (12) @(posedge hclk);
        ahb_expect(ADDR_ISO_STATUS, 32'h1);

        // Groups, one of them with four cards of slices 2 and 3 beside cards
        // 0 and 8, one with cards 16 and 31 alone
        lower_groups = '{10'd1, 10'd34, 10'd77, 10'd640, 10'd901};
        group_cards[1]   = 32'h0000_0001;
        group_cards[34]  = 32'h0000_0208;
        group_cards[77]  = 32'h0000_FFFF;
        group_cards[640] = 32'h0000_8180;
        group_cards[901] = 32'h0000_5456;
        group_cards[300] = 32'h8421_0101;
        group_cards[513] = 32'h8001_0000;
        foreach (lower_groups[index]) ahb_write(ADDR_GROUP_TABLE + 16'(lower_groups[index] * 4), group_cards[lower_groups[index]]);
        ahb_write(ADDR_GROUP_TABLE + 16'(300 * 4), group_cards[300]);
        ahb_write(ADDR_GROUP_TABLE + 16'(513 * 4), group_cards[513]);
        for (int card = 0; card < 16; card++) begin
            card_limit[card] = 1 + card % 4;
            ahb_write(ADDR_SLICE + 16'((card / 8) * 16'h100 + (card % 8) * 4), card_limit[card]);
        end
        port_bitmap[5] = 64'h8000_0001_0000_0003;
        ahb_write(ADDR_PORT_TABLE + 16'(5 * 8), port_bitmap[5][31:0]);
        ahb_write(ADDR_PORT_TABLE + 16'(5 * 8 + 4), port_bitmap[5][63:32]);

        // All slices on. The far end of cards 16 to 31 keeps its credits, so
        // their copies wait in the queues of slices 2 and 3 and then stop the
        // ingress.
        // The model takes copies for cards 16 to 31 as optional while a
        // write of ISO_CTRL is acted on (mask 2), as in the main testbench
        $display("BENCH phase all_on at cycle %0d", cycle);
        trace_line($sformatf("mask %0d 2", cycle));
        ahb_write(ADDR_ISO_CTRL, 32'h0);
        wait_status(32'h0);
        trace_line($sformatf("mask %0d 0", cycle));
        trace_line($sformatf("switched_reset %0d", cycle));
        upper_masked       = 1'b0;
        upper_isolated     = 1'b0;
        upper_returns_held = 1'b1;
        write_upper_limits();
        for (int count = 0; count < 24; count++) begin
            post_cell(count % 3 == 2 ? lower_groups[count % 5] : 10'd300);
        end
        wait_quiet("all_on");
        ahb_read(ADDR_SLICE + 16'h200 + SLICE_QUEUED, queued[0]);
        ahb_read(ADDR_SLICE + 16'h300 + SLICE_QUEUED, queued[1]);
        waiting_cells = cells_posted - cells_sent;

        // Entry, with cells for cards 16 to 31 in the queues and at ingress.
        // Cards 0 to 15 keep their traffic.
        upper_copies = 0;
        for (int index = 0; index < UPPER_CARDS; index++) begin
            upper_copies = upper_copies + expected_tail[upper_card[index]] - expected_head[upper_card[index]];
        end
        discarded = queued[0][7:0] + queued[1][7:0];
        $display("BENCH phase entry at cycle %0d: %0d and %0d copies queued in slices 2 and 3, %0d for cards 16 to 31 in cells held at ingress, %0d cells not yet accepted",
                 cycle, queued[0], queued[1], upper_copies - discarded, waiting_cells);
        if (discarded == 0) fail("no copy waits in slices 2 and 3 at isolation entry");
        if (discarded > upper_copies || upper_copies - discarded > 2 * UPPER_CARDS)
            fail($sformatf("%0d copies queued in slices 2 and 3, %0d expected less those of two cells at most",
                           discarded, upper_copies));
        trace_line($sformatf("optional %0d 16 31", cycle));
        trace_line($sformatf("mask %0d 2", cycle));
        upper_masked   = 1'b1;
        upper_isolated = 1'b1;
        for (int card = 16; card < 32; card++) begin
            copies_expected     = copies_expected - (expected_tail[card] - expected_head[card]);
            expected_head[card] = expected_tail[card];
        end
        for (int count = 0; count < 16; count++) post_cell(lower_groups[count % 5]);
        ahb_write(ADDR_ISO_CTRL, 32'h1);
        wait_status(32'h1);
        trace_line($sformatf("mask %0d 1", cycle));
        trace_line($sformatf("switched_reset %0d", cycle));
        wait_quiet("entry");
        trace_line($sformatf("flush %0d 16 31", cycle));

        // VDD_SW off. Slices 2 and 3 are out of reach, their returns are
        // dropped, and cells for cards 16 and 31 alone find no card left.
        $display("BENCH phase sw_off at cycle %0d", cycle);

        // The slices' state is set at a falling edge, where no flop writes it
        @(negedge clk);
        switch_off_slices();
        corrupt_switched();
        #0.1;
        if (!$isunknown(`SWITCHED_SAMPLE)) fail("a register of slice 2 is known after power-off");
        tm_ready_percent = 70;
        for (int count = 0; count < 24; count++) post_cell(count % 4 == 3 ? 10'd513 : lower_groups[count % 5]);
        for (int count = 0; count < 8; count++) post_frx(10'd5);
        stray_posted = 6;
        ahb_expect_error(ADDR_SLICE + 16'h200 + SLICE_CONTROL, 1'b1);
        wait_quiet("sw_off");
        if (stray_posted != 0) fail("stray returns not all sent");

        // VDD_SW on, then exit. The slices power up at X in the RTL and at a
        // random 0 or 1 in each flop of the netlist (see handoff_checks.mk).
        $display("BENCH phase exit at cycle %0d", cycle);
        @(negedge clk);
        switch_on_slices();
`ifdef FOURSTATE_NETLIST
        randomize_switched();
        #0.1;
        if ($isunknown(`SWITCHED_SAMPLE)) fail("a flop of slice 2 is unknown after power-on");
`else
        corrupt_switched();
        #0.1;
        if (!$isunknown(`SWITCHED_SAMPLE)) fail("a register of slice 2 is known after power-on");
`endif
        repeat (20) @(posedge clk);
        trace_line($sformatf("mask %0d 2", cycle));
        ahb_write(ADDR_ISO_CTRL, 32'h0);
        wait_status(32'h0);
        trace_line($sformatf("mask %0d 0", cycle));
        trace_line($sformatf("switched_reset %0d", cycle));
        upper_masked       = 1'b0;
        upper_isolated     = 1'b0;
        upper_returns_held = 1'b0;
        ahb_expect(ADDR_SLICE + 16'h200 + SLICE_CONTROL, 32'h1);
        ahb_expect(ADDR_SLICE + 16'h300 + SLICE_QUEUED, 32'h0);
        ahb_expect(ADDR_SLICE + 16'h200 + SLICE_CREDIT_COUNT, 32'h0);
        write_upper_limits();

        // All slices on again, every card served
        $display("BENCH phase all_on_again at cycle %0d", cycle);
        for (int count = 0; count < 24; count++) begin
            post_cell(count % 4 == 1 ? 10'd513 : count % 4 == 3 ? 10'd300 : lower_groups[count % 5]);
        end
        wait_quiet("all_on_again");
        if (copies_received != copies_expected || cells_sent != cells_posted || tm_cells != frx_posted)
            fail($sformatf("traffic incomplete: %0d of %0d cells sent, %0d of %0d copies, %0d of %0d tm cells",
                           cells_sent, cells_posted, copies_received, copies_expected, tm_cells, frx_posted));

        // Counters
        ahb_expect(ADDR_ISO_STATUS, 32'h0);
        ahb_expect(ADDR_ING_ERRORS, 32'h0);
        ahb_expect(ADDR_ING_EMPTY, 32'(empty_cells));
        ahb_expect(ADDR_EGR_ERRORS, 32'h0);
        ahb_expect(ADDR_CREDIT_DROPS, 32'(stray_returns));
        ahb_expect(ADDR_ISO_DISCARDS, 32'(discarded));
        $display("BENCH traffic: %0d cells (%0d without a card left), %0d copies, %0d discarded at entry, %0d tm cells, %0d stray returns",
                 cells_sent, empty_cells, copies_received, discarded, tm_cells, stray_returns);
    endtask

    // ========================================================================
    // Switched slices and faults
    // ========================================================================

    // Switched slices drive nothing known while off. In the RTL, Icarus
    // refuses a force on the slices' output ports, which are variables
    // driven through port connections, so their only loads are forced: the
    // clamp inputs, which north_raw and south_raw of mcr_top connect to and
    // nothing else. The netlist's ports are nets and take the force.
    task automatic switch_off_slices();
`ifdef FOURSTATE_NETLIST
        force dut.u_slice2.adm_buffer_ok = 'x;
        force dut.u_slice2.adm_card_ok   = 'x;
        force dut.u_slice2.cfg_rvalid    = 'x;
        force dut.u_slice2.cfg_rdata     = 'x;
        force dut.u_slice2.ftx_valid     = 'x;
        force dut.u_slice2.ftx_first     = 'x;
        force dut.u_slice2.ftx_last      = 'x;
        force dut.u_slice2.ftx_header    = 'x;
        force dut.u_slice2.ftx_data      = 'x;
        force dut.u_slice2.ftx_crc       = 'x;
        force dut.u_slice2.scan_out      = 'x;
        force dut.u_slice3.adm_buffer_ok = 'x;
        force dut.u_slice3.adm_card_ok   = 'x;
        force dut.u_slice3.cfg_rvalid    = 'x;
        force dut.u_slice3.cfg_rdata     = 'x;
        force dut.u_slice3.ftx_valid     = 'x;
        force dut.u_slice3.ftx_first     = 'x;
        force dut.u_slice3.ftx_last      = 'x;
        force dut.u_slice3.ftx_header    = 'x;
        force dut.u_slice3.ftx_data      = 'x;
        force dut.u_slice3.ftx_crc       = 'x;
        force dut.u_slice3.scan_out      = 'x;
`else
        force dut.u_clamp_north2.in = 'x;
        force dut.u_clamp_north3.in = 'x;
        force dut.u_clamp_south2.in = 'x;
        force dut.u_clamp_south3.in = 'x;
`endif
    endtask

    task automatic switch_on_slices();
`ifdef FOURSTATE_NETLIST
        release dut.u_slice2.adm_buffer_ok;
        release dut.u_slice2.adm_card_ok;
        release dut.u_slice2.cfg_rvalid;
        release dut.u_slice2.cfg_rdata;
        release dut.u_slice2.ftx_valid;
        release dut.u_slice2.ftx_first;
        release dut.u_slice2.ftx_last;
        release dut.u_slice2.ftx_header;
        release dut.u_slice2.ftx_data;
        release dut.u_slice2.ftx_crc;
        release dut.u_slice2.scan_out;
        release dut.u_slice3.adm_buffer_ok;
        release dut.u_slice3.adm_card_ok;
        release dut.u_slice3.cfg_rvalid;
        release dut.u_slice3.cfg_rdata;
        release dut.u_slice3.ftx_valid;
        release dut.u_slice3.ftx_first;
        release dut.u_slice3.ftx_last;
        release dut.u_slice3.ftx_header;
        release dut.u_slice3.ftx_data;
        release dut.u_slice3.ftx_crc;
        release dut.u_slice3.scan_out;
`else
        release dut.u_clamp_north2.in;
        release dut.u_clamp_north3.in;
        release dut.u_clamp_south2.in;
        release dut.u_clamp_south3.in;
`endif
    endtask

`ifndef FOURSTATE_NETLIST
    // DR-7's failing case: a gate that stays shut through the core reset
    initial begin
        wait (arguments_read === 1'b1);
        if (fault == "shut_gate") begin
            $display("FAULT shut_gate: clock gate of counter ING_ERRORS held shut through the core reset");
            force dut.u_regs.g_counter[0].u_gate.enable = 1'b0;
            wait (core_checking === 1'b1);
            release dut.u_regs.g_counter[0].u_gate.enable;
        end
    end

    initial begin
        wait (checking === 1'b1);
        repeat (100) @(posedge clk);
        if (fault == "open_clamp") begin
            $display("FAULT open_clamp: enable copy of south clamp group 0 of slice 2 held at 1");
            force dut.u_clamp_south2.g_copy[0].copy = 1'b1;
        end else if (fault == "iso_ctrl_zero") begin
            $display("FAULT iso_ctrl_zero: ISO_CTRL.ISOLATE held at 0");
            force dut.u_iso_ctrl.isolate_request = 1'b0;
        end
    end
`else
    // The copy's flop stores the inverse of QN
    initial begin
        wait (checking === 1'b1);
        repeat (100) @(posedge clk);
        if (fault == "open_clamp") begin
            $display("FAULT open_clamp: enable copy of south clamp group 0 of slice 2 held at 1");
            force `OPEN_CLAMP_COPY_QN = 1'b0;
        end else if (fault != "none") begin
            fail($sformatf("fault %s is not available on the netlist", fault));
        end
    end
`endif

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        errors = 0;
        if (!$value$plusargs("run=%s", run_name)) run_name = "short";
        if (!$value$plusargs("fault=%s", fault)) fault = "none";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "fourstate.vcd";
        trace = 0;
        if ($value$plusargs("trace=%s", trace_file)) trace = $fopen(trace_file, "w");
        if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 16;
        if (!$value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles)) ahb_reset_cycles = 4;
        idle_unknown = run_name == "short";
        arguments_read = 1'b1;
        $display("BENCH run %s, fault %s, seed %0d, rst_n low %0d clk cycles, hresetn low %0d hclk cycles",
                 run_name, fault, seed, core_reset_cycles, ahb_reset_cycles);

        $dumpfile(vcd_file);
        if (run_name == "cards16" || run_name == "cards16_switch") begin
            if (run_name == "cards16") switch_off_slices();
            fill_tables();
`ifdef FOURSTATE_NETLIST
            randomize_always_on();
            randomize_switched();
`endif

            // Everything outside slices 2 and 3, or the netlist's flop probes
            $dumpvars(1, mcr_fourstate_tb);
`ifndef FOURSTATE_NETLIST
            $dumpvars(1, dut);
            $dumpvars(0, dut.u_core_reset_sync, dut.u_ahb_reset_sync, dut.u_ingress, dut.u_bc_west, dut.u_bc_east);
            $dumpvars(0, dut.u_egress, dut.u_credit_route, dut.u_ahb_slave, dut.u_regs, dut.u_iso_ctrl);
            $dumpvars(0, dut.u_cfg_east, dut.u_cfg_west, dut.u_slice0, dut.u_slice1);
            $dumpvars(0, dut.u_clamp_north2, dut.u_clamp_north3, dut.u_clamp_south2, dut.u_clamp_south3);
`endif
        end else begin
            $dumpvars(0, mcr_fourstate_tb);
        end

        apply_resets();
        $display("BENCH both resets ended at %0.3f ns, cycle %0d", $realtime, cycle);
        if (run_name == "cards16") run_cards16();
        else if (run_name == "cards16_switch") run_cards16_switch();
        else run_short();

        $display("BENCH %s: %0d errors", run_name, errors);
        trace_line($sformatf("end %0d", cycle));
        if (trace != 0) $fclose(trace);
        $finish;
    end

    // Time-out
    initial begin
        wait (arguments_read === 1'b1);
        #(run_name == "cards16_switch" ? 20us : 10us);
        fail("time-out");
        $display("BENCH %s: %0d errors", run_name, errors);
        $finish;
    end

endmodule
