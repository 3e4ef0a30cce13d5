// ============================================================================
// mcr_ingress.sv: packet processor ingress and cell broadcast
// ============================================================================

module mcr_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // Packet processor, AXI4-Stream
    input  logic         pp_tvalid,
    output logic         pp_tready,
    input  logic [511:0] pp_tdata,
    input  logic         pp_tlast,
    input  logic [9:0]   pp_tuser,

    // Cards 16 to 31 masked by isolation
    input  logic         card_mask,

    // Admission flags through the broadcast stages
    input  logic [3:0]   adm_buffer_ok,
    input  logic [31:0]  adm_card_ok,

    // Centre broadcast register
    output logic         bc_valid,
    output logic         bc_phase,
    output logic [511:0] bc_data,
    output logic [31:0]  bc_cards,
    output logic [9:0]   bc_group,

    // Group table access from the register block
    input  logic         table_request,
    input  logic         table_write,
    input  logic [9:0]   table_address,
    input  logic [31:0]  table_write_data,
    output logic         table_done,
    output logic [31:0]  table_read_data,

    // Counter events
    output logic         error_event,
    output logic         empty_event
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic         accept;
    logic         ready_hold;
    logic         in_valid;
    logic         in_last;
    logic [511:0] in_data;
    logic [9:0]   in_group;
    logic         in_clk;

    // Every register that accept loads is cleared by the reset or is read
    // only under a flag that the reset clears, so accept may follow the
    // ready register: the port's gating by the reset (below) is left off
    // this path.
    assign accept = pp_tvalid & ready_hold;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    mcr_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (accept | reset),
        .test_enable (test_enable),
        .gated_clk   (in_clk)
    );

    // Beat fields are read only with in_valid and need no reset
    always_ff @(posedge in_clk) begin
        in_last  <= pp_tlast;
        in_data  <= pp_tdata;
        in_group <= pp_tuser;
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        EXPECT_FIRST = 2'd0,
        EXPECT_LAST  = 2'd1,
        DISCARD      = 2'd2
    } frame_state_t;

    frame_state_t frame_state;
    logic         take_first;
    logic         take_last;
    logic         short_packet;
    logic         long_packet;
    logic         skip_beat;

    assign take_first   = in_valid & (frame_state == EXPECT_FIRST) & ~in_last;
    assign short_packet = in_valid & (frame_state == EXPECT_FIRST) & in_last;
    assign take_last    = in_valid & (frame_state == EXPECT_LAST) & in_last;
    assign long_packet  = in_valid & (frame_state == EXPECT_LAST) & ~in_last;
    assign skip_beat    = in_valid & (frame_state == DISCARD);

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_state <= EXPECT_FIRST;
        end else if (take_first) begin
            frame_state <= EXPECT_LAST;
        end else if (take_last) begin
            frame_state <= EXPECT_FIRST;
        end else if (long_packet) begin
            frame_state <= DISCARD;
        end else if (skip_beat && in_last) begin
            frame_state <= EXPECT_FIRST;
        end
    end

    // ------------------------------------------------------------------------
    // Group table
    // ------------------------------------------------------------------------

    logic              access_pending;
    logic              access_write;
    logic [9:0]        access_address;
    logic [31:0]       access_data;
    logic              access_clk;
    logic              perform;
    logic [1:0]        macro_select;
    logic [7:0]        macro_address;
    logic [3:0]        macro_enable;
    logic [3:0]        macro_write;
    logic [3:0][31:0]  macro_read_data;
    logic [1:0]        read_macro;
    logic              lookup_return;
    logic              access_return;
    logic [31:0]       read_data;

    // A register access waits in access_* for a cycle without a lookup
    mcr_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (table_request | reset),
        .test_enable (test_enable),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (reset) begin
            access_write   <= 1'b0;
            access_address <= '0;
            access_data    <= '0;
        end else begin
            access_write   <= table_write;
            access_address <= table_address;
            access_data    <= table_write_data;
        end
    end

    assign perform = access_pending & ~take_first;

    always_ff @(posedge clk) begin
        if (reset) begin
            access_pending <= 1'b0;
        end else if (table_request) begin
            access_pending <= 1'b1;
        end else if (perform) begin
            access_pending <= 1'b0;
        end
    end

    assign macro_select  = take_first ? in_group[9:8] : access_address[9:8];
    assign macro_address = take_first ? in_group[7:0] : access_address[7:0];

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        assign macro_enable[macro] = (take_first | perform) & (macro_select == 2'(macro));
        assign macro_write[macro]  = perform & access_write & (access_address[9:8] == 2'(macro));

        mcr_sram_256x32 u_table (
            .clk          (clk),
            .enable       (macro_enable[macro]),
            .write_enable (macro_write[macro]),
            .address      (macro_address),
            .write_data   (access_data),
            .read_data    (macro_read_data[macro])
        );
    end

    // Read data is valid only in the cycle after the access, from the macro
    // that was enabled
    always_ff @(posedge clk) begin
        if (reset) begin
            read_macro    <= '0;
            lookup_return <= 1'b0;
            access_return <= 1'b0;
        end else begin
            read_macro    <= macro_select;
            lookup_return <= take_first;
            access_return <= perform;
        end
    end

    assign read_data = macro_read_data[read_macro];

    logic answer_clk;

    mcr_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (access_return | reset),
        .test_enable (test_enable),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        if (reset) begin
            table_read_data <= '0;
        end else begin
            table_read_data <= read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            table_done <= 1'b0;
        end else begin
            table_done <= access_return;
        end
    end

    // ------------------------------------------------------------------------
    // Cell slots
    // ------------------------------------------------------------------------

    logic                write_slot;
    logic                head_slot;
    logic                lookup_slot;
    logic [1:0]          slot_valid;
    logic [1:0][511:0]   slot_beat0;
    logic [1:0][511:0]   slot_beat1;
    logic [1:0][9:0]     slot_group;
    logic [1:0][31:0]    slot_cards;
    logic [31:0]         card_keep;
    logic                cards_clk;

    assign card_keep = {{16{~card_mask}}, 16'hFFFF};

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic         first_clk;
        logic         last_clk;
        logic [511:0] beat0;
        logic [511:0] beat1;
        logic [9:0]   group;

        mcr_clock_gate u_first_gate (
            .clk         (clk),
            .enable      ((take_first & (write_slot == 1'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clk   (first_clk)
        );

        always_ff @(posedge first_clk) begin
            beat0 <= in_data;
            group <= in_group;
        end

        mcr_clock_gate u_last_gate (
            .clk         (clk),
            .enable      ((take_last & (write_slot == 1'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clk   (last_clk)
        );

        always_ff @(posedge last_clk) begin
            beat1 <= in_data;
        end

        assign slot_beat0[slot] = beat0;
        assign slot_beat1[slot] = beat1;
        assign slot_group[slot] = group;
    end

    // Cards arrive two cycles after the first beat, never after the last
    // beat is written. Cards 16 to 31 are cleared from both slots in every
    // cycle of the mask.
    mcr_clock_gate u_cards_gate (
        .clk         (clk),
        .enable      (lookup_return | card_mask | reset),
        .test_enable (test_enable),
        .gated_clk   (cards_clk)
    );

    always_ff @(posedge cards_clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (reset) begin
                slot_cards[slot] <= '0;
            end else if (lookup_return && lookup_slot == 1'(slot)) begin
                slot_cards[slot] <= read_data & card_keep;
            end else begin
                slot_cards[slot] <= slot_cards[slot] & card_keep;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Admission and launch
    // ------------------------------------------------------------------------

    logic        head_valid;
    logic [31:0] head_cards;
    logic        head_empty;
    logic [3:0]  slice_ready;
    logic        sending;
    logic        launch_first;
    logic        discard;
    logic        release_slot;

    assign head_valid = slot_valid[head_slot];
    assign head_cards = slot_cards[head_slot] & card_keep;
    assign head_empty = ~(|head_cards);

    for (genvar slice = 0; slice < 4; slice++) begin : g_admit
        logic [7:0] cards;
        assign cards              = head_cards[8*slice +: 8];
        assign slice_ready[slice] = ~(|cards) | (adm_buffer_ok[slice] & (&(adm_card_ok[8*slice +: 8] | ~cards)));
    end

    // Beat 0 is launched when the centre register goes to phase 0
    assign launch_first = head_valid & ~head_empty & (&slice_ready) & ~sending & bc_phase;
    assign discard      = head_valid & head_empty & ~sending;
    assign release_slot = sending | discard;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot  <= 1'b0;
            head_slot   <= 1'b0;
            lookup_slot <= 1'b0;
            slot_valid  <= '0;
            sending     <= 1'b0;
        end else begin
            if (take_last) begin
                write_slot <= ~write_slot;
            end
            if (release_slot) begin
                head_slot <= ~head_slot;
            end
            if (take_first) begin
                lookup_slot <= write_slot;
            end
            for (int slot = 0; slot < 2; slot++) begin
                if (take_last && write_slot == 1'(slot)) begin
                    slot_valid[slot] <= 1'b1;
                end else if (release_slot && head_slot == 1'(slot)) begin
                    slot_valid[slot] <= 1'b0;
                end
            end
            sending <= launch_first;
        end
    end

    // ------------------------------------------------------------------------
    // Centre broadcast register
    // ------------------------------------------------------------------------

    logic load_beat;
    logic beat_clk;

    // The data register takes the head cell's beat 0 in every launch slot and
    // beat 1 after a launch, whether or not the cell is admitted, and bc_valid
    // alone says which beats are real. The admission result then drives the
    // valid, cards and group flops, not 512 multiplexers.
    assign load_beat = (head_valid & bc_phase) | sending;

    always_ff @(posedge clk) begin
        if (reset) begin
            bc_valid <= 1'b0;
            bc_phase <= 1'b0;
            bc_cards <= '0;
            bc_group <= '0;
        end else begin
            bc_valid <= launch_first | sending;
            bc_phase <= ~bc_phase;
            bc_cards <= launch_first ? head_cards : '0;
            bc_group <= launch_first ? slot_group[head_slot] : '0;
        end
    end

    mcr_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (load_beat | reset),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        if (reset) begin
            bc_data <= '0;
        end else begin
            bc_data <= sending ? slot_beat1[head_slot] : slot_beat0[head_slot];
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Occupancy counts beat positions held in the input register and the two
    // slots. The beat accepted in a cycle of pp_tready is written one edge
    // later, so pp_tready may also be set when the slot of a launching cell
    // is certain to be freed at the next edge.
    localparam logic [2:0] CAPACITY = 3'd4;

    logic [2:0] occupancy;
    logic [2:0] freed;
    logic [2:0] base;

    assign freed = (release_slot ? 3'd2 : 3'd0)
                 + (long_packet ? 3'd2 : 3'd0)
                 + ((short_packet | skip_beat) ? 3'd1 : 3'd0);
    assign base  = occupancy - freed;

    always_ff @(posedge clk) begin
        if (reset) begin
            occupancy  <= '0;
            ready_hold <= 1'b0;
        end else begin
            occupancy  <= accept ? base + 3'd1 : base;
            ready_hold <= (accept ? (base < CAPACITY - 3'd1) : (base < CAPACITY)) | launch_first;
        end
    end

    // The ready register falls one edge after the reset asserts, so the port
    // is also gated by the reset: pp_tready is low in every cycle of it.
    assign pp_tready = ready_hold & ~reset;

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            error_event <= 1'b0;
            empty_event <= 1'b0;
        end else begin
            error_event <= short_packet | long_packet;
            empty_event <= discard;
        end
    end

endmodule
