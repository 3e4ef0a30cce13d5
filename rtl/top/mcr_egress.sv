// ============================================================================
// mcr_egress.sv: fabric receive, CRC check and traffic manager port
// ============================================================================

module mcr_egress (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // Fabric receive
    input  logic         frx_valid,
    output logic         frx_ready,
    input  logic         frx_first,
    input  logic         frx_last,
    input  logic [15:0]  frx_header,
    input  logic [511:0] frx_data,
    input  logic [31:0]  frx_crc,

    // Traffic manager
    output logic         tm_valid,
    input  logic         tm_ready,
    output logic         tm_first,
    output logic         tm_last,
    output logic [511:0] tm_data,
    output logic [63:0]  tm_bitmap,
    output logic [6:0]   tm_copies,

    // Port table access from the register block
    input  logic         table_request,
    input  logic         table_write,
    input  logic [9:0]   table_address,
    input  logic [63:0]  table_write_data,
    output logic         table_done,
    output logic [63:0]  table_read_data,

    // Counter events
    output logic [1:0]   error_events,
    output logic         empty_event
);

    // ------------------------------------------------------------------------
    // Receive register
    // ------------------------------------------------------------------------

    logic         accept;
    logic         ready_hold;
    logic         rx_valid;
    logic         rx_first;
    logic         rx_last;
    logic [15:0]  rx_header;
    logic [511:0] rx_data;
    logic [31:0]  rx_crc;
    logic         rx_clk;

    // Every register that accept loads is cleared by the reset or is read
    // only under a flag that the reset clears, so accept may follow the
    // ready register: the port's gating by the reset (below) is left off
    // this path, which is the port's longest.
    assign accept = frx_valid & ready_hold;

    always_ff @(posedge clk) begin
        if (reset) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= accept;
        end
    end

    // The gate opens on the ready register. An enable through
    // frx_valid missed the gate's setup, because the gate is clocked about
    // 300 ps ahead of the registers that the port budget counts from. Fields
    // taken without frx_valid are never read.
    mcr_clock_gate u_rx_gate (
        .clk         (clk),
        .enable      (ready_hold | reset),
        .test_enable (test_enable),
        .gated_clk   (rx_clk)
    );

    // Beat fields are read only with rx_valid and need no reset
    always_ff @(posedge rx_clk) begin
        rx_first  <= frx_first;
        rx_last   <= frx_last;
        rx_header <= frx_header;
        rx_data   <= frx_data;
        rx_crc    <= frx_crc;
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic cell_open;
    logic start_cell;
    logic finish_cell;
    logic broken_cell;
    logic stray_beat;
    logic replaced;
    logic framing_error;

    assign start_cell    = rx_valid & rx_first;
    assign finish_cell   = rx_valid & ~rx_first & cell_open & rx_last;
    assign broken_cell   = rx_valid & ~rx_first & cell_open & ~rx_last;
    assign stray_beat    = rx_valid & ~rx_first & ~cell_open;
    assign replaced      = start_cell & cell_open;
    assign framing_error = replaced | broken_cell | stray_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            cell_open <= 1'b0;
        end else if (start_cell) begin
            cell_open <= 1'b1;
        end else if (finish_cell || broken_cell) begin
            cell_open <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Port table
    // ------------------------------------------------------------------------

    logic              access_pending;
    logic              access_write;
    logic [9:0]        access_address;
    logic [63:0]       access_data;
    logic              access_clk;
    logic              perform;
    logic [1:0]        macro_select;
    logic [7:0]        macro_address;
    logic [3:0]        macro_enable;
    logic [3:0]        macro_write;
    logic [3:0][63:0]  macro_read_data;
    logic [1:0]        read_macro;
    logic              lookup_return;
    logic              access_return;
    logic [63:0]       read_data;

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

    assign perform = access_pending & ~start_cell;

    always_ff @(posedge clk) begin
        if (reset) begin
            access_pending <= 1'b0;
        end else if (table_request) begin
            access_pending <= 1'b1;
        end else if (perform) begin
            access_pending <= 1'b0;
        end
    end

    // Header bits 10:1 are the group
    assign macro_select  = start_cell ? rx_header[10:9] : access_address[9:8];
    assign macro_address = start_cell ? rx_header[8:1] : access_address[7:0];

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        assign macro_enable[macro] = (start_cell | perform) & (macro_select == 2'(macro));
        assign macro_write[macro]  = perform & access_write & (access_address[9:8] == 2'(macro));

        mcr_sram_256x64 u_table (
            .clk          (clk),
            .enable       (macro_enable[macro]),
            .write_enable (macro_write[macro]),
            .address      (macro_address),
            .write_data   (access_data),
            .read_data    (macro_read_data[macro])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_macro    <= '0;
            lookup_return <= 1'b0;
            access_return <= 1'b0;
        end else begin
            read_macro    <= macro_select;
            lookup_return <= start_cell;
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

    // Bitmap of the cell, captured straight from the macro
    logic [63:0] cell_bitmap;
    logic        bitmap_clk;

    mcr_clock_gate u_bitmap_gate (
        .clk         (clk),
        .enable      (lookup_return | reset),
        .test_enable (test_enable),
        .gated_clk   (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
        if (reset) begin
            cell_bitmap <= '0;
        end else begin
            cell_bitmap <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // CRC check
    // ------------------------------------------------------------------------

    logic [31:0]  data_partial;
    logic         check_first;
    logic         check_finish;
    logic [511:0] check_data;
    logic [31:0]  check_partial;
    logic [15:0]  check_header;
    logic [31:0]  check_crc;
    logic         check_clk;

    mcr_crc_block #(
        .WIDTH      (512),
        .BITS_AFTER (0)
    ) u_data_crc (
        .data    (rx_data),
        .partial (data_partial)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            check_first  <= 1'b0;
            check_finish <= 1'b0;
        end else begin
            check_first  <= start_cell;
            check_finish <= finish_cell;
        end
    end

    mcr_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (rx_valid | reset),
        .test_enable (test_enable),
        .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk) begin
        check_data    <= rx_data;
        check_partial <= data_partial;
        check_header  <= rx_header;
        check_crc     <= rx_crc;
    end

    // Beat 0 is followed by the 512 bits of beat 1. Advancing a register by
    // 512 zero bits equals the partial of its 32 bits followed by 480 bits.
    logic [31:0] header_partial;
    logic [31:0] advanced_partial;
    logic [31:0] first_partial;
    logic        first_clk;
    logic [31:0] computed_crc;
    logic        crc_good;
    logic        bitmap_empty;
    logic        commit;
    logic        crc_error;
    logic        empty_cell;

    mcr_crc_block #(
        .WIDTH      (16),
        .BITS_AFTER (1024)
    ) u_header_crc (
        .data    (check_header),
        .partial (header_partial)
    );

    mcr_crc_block #(
        .WIDTH      (32),
        .BITS_AFTER (480)
    ) u_advance (
        .data    (check_partial),
        .partial (advanced_partial)
    );

    mcr_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (check_first | reset),
        .test_enable (test_enable),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        if (reset) begin
            first_partial <= '0;
        end else begin
            first_partial <= header_partial ^ advanced_partial;
        end
    end

    assign computed_crc = mcr_crc_pkg::CRC_CONSTANT ^ first_partial ^ check_partial;
    assign crc_good     = computed_crc == check_crc;
    assign bitmap_empty = ~(|cell_bitmap);
    assign commit       = check_finish & crc_good & ~bitmap_empty;
    assign crc_error    = check_finish & ~crc_good;
    assign empty_cell   = check_finish & crc_good & bitmap_empty;

    // ------------------------------------------------------------------------
    // Copy count
    // ------------------------------------------------------------------------

    logic [31:0][1:0] sum_level1;
    logic [15:0][2:0] sum_level2;
    logic [7:0][3:0]  sum_level3;
    logic [3:0][4:0]  sum_level4;
    logic [1:0][5:0]  sum_level5;
    logic [6:0]       copies;

    for (genvar index = 0; index < 32; index++) begin : g_sum1
        assign sum_level1[index] = {1'b0, cell_bitmap[2*index]} + {1'b0, cell_bitmap[2*index+1]};
    end

    for (genvar index = 0; index < 16; index++) begin : g_sum2
        assign sum_level2[index] = {1'b0, sum_level1[2*index]} + {1'b0, sum_level1[2*index+1]};
    end

    for (genvar index = 0; index < 8; index++) begin : g_sum3
        assign sum_level3[index] = {1'b0, sum_level2[2*index]} + {1'b0, sum_level2[2*index+1]};
    end

    for (genvar index = 0; index < 4; index++) begin : g_sum4
        assign sum_level4[index] = {1'b0, sum_level3[2*index]} + {1'b0, sum_level3[2*index+1]};
    end

    for (genvar index = 0; index < 2; index++) begin : g_sum5
        assign sum_level5[index] = {1'b0, sum_level4[2*index]} + {1'b0, sum_level4[2*index+1]};
    end

    assign copies = {1'b0, sum_level5[0]} + {1'b0, sum_level5[1]};

    // ------------------------------------------------------------------------
    // Cell slots
    // ------------------------------------------------------------------------

    // Beat 0 is written when it leaves the check register and beat 1 only
    // when its cell passes, so a failed cell leaves its slot free.
    localparam int SLOTS = 3;

    logic [1:0]              write_slot;
    logic [1:0]              read_slot;
    logic [SLOTS-1:0]        slot_valid;
    logic [SLOTS-1:0][511:0] slot_beat0;
    logic [SLOTS-1:0][511:0] slot_beat1;
    logic [SLOTS-1:0][63:0]  slot_bitmap;
    logic [SLOTS-1:0][6:0]   slot_copies;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic         beat0_clk;
        logic         beat1_clk;
        logic [511:0] beat0;
        logic [511:0] beat1;
        logic [63:0]  bitmap;
        logic [6:0]   count;

        mcr_clock_gate u_beat0_gate (
            .clk         (clk),
            .enable      ((check_first & (write_slot == 2'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clk   (beat0_clk)
        );

        always_ff @(posedge beat0_clk) begin
            beat0 <= check_data;
        end

        mcr_clock_gate u_beat1_gate (
            .clk         (clk),
            .enable      ((commit & (write_slot == 2'(slot))) | reset),
            .test_enable (test_enable),
            .gated_clk   (beat1_clk)
        );

        always_ff @(posedge beat1_clk) begin
            beat1  <= check_data;
            bitmap <= cell_bitmap;
            count  <= copies;
        end

        assign slot_beat0[slot]  = beat0;
        assign slot_beat1[slot]  = beat1;
        assign slot_bitmap[slot] = bitmap;
        assign slot_copies[slot] = count;
    end

    // ------------------------------------------------------------------------
    // Traffic manager register
    // ------------------------------------------------------------------------

    logic         advance;
    logic         head_valid;
    logic         out_beat;
    logic         load_beat;
    logic         pop;
    logic         tm_clk;
    logic [511:0] head_data;

    assign advance    = ~tm_valid | tm_ready;
    assign head_valid = slot_valid[read_slot];
    assign load_beat  = advance & head_valid;
    assign pop        = tm_valid & tm_ready;
    assign head_data  = out_beat ? slot_beat1[read_slot] : slot_beat0[read_slot];

    mcr_clock_gate u_tm_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (test_enable),
        .gated_clk   (tm_clk)
    );

    always_ff @(posedge tm_clk) begin
        if (reset) begin
            tm_valid  <= 1'b0;
            tm_first  <= 1'b0;
            tm_last   <= 1'b0;
            tm_bitmap <= '0;
            tm_copies <= '0;
        end else begin
            tm_valid  <= head_valid;
            tm_first  <= head_valid & ~out_beat;
            tm_last   <= head_valid & out_beat;
            tm_bitmap <= head_valid ? slot_bitmap[read_slot] : '0;
            tm_copies <= head_valid ? slot_copies[read_slot] : '0;
        end
    end

    // The reset is folded into the select, so the data is 0 while it is
    // asserted without a reset gate on every bit
    logic load_data;

    assign load_data = head_valid & ~reset;

    always_ff @(posedge tm_clk) begin
        tm_data <= {512{load_data}} & head_data;
    end

    // ------------------------------------------------------------------------
    // Slot pointers
    // ------------------------------------------------------------------------

    logic release_slot;

    assign release_slot = load_beat & out_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot <= '0;
            read_slot  <= '0;
            slot_valid <= '0;
            out_beat   <= 1'b0;
        end else begin
            if (commit) begin
                write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
            end
            if (release_slot) begin
                read_slot <= (read_slot == 2'(SLOTS - 1)) ? 2'd0 : read_slot + 2'd1;
            end
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (commit && write_slot == 2'(slot)) begin
                    slot_valid[slot] <= 1'b1;
                end else if (release_slot && read_slot == 2'(slot)) begin
                    slot_valid[slot] <= 1'b0;
                end
            end
            if (load_beat) begin
                out_beat <= ~out_beat;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Occupancy counts beats from acceptance until they are taken by the
    // traffic manager or dropped. A slot is held by two counted beats, so a
    // limit of two beats per slot leaves the slot at write_slot free for
    // every first beat. The accept and pop terms come last because both
    // follow input pins late in the cycle.
    localparam logic [3:0] CAPACITY = 4'(2 * SLOTS);

    logic [3:0] occupancy;
    logic [3:0] dropped;
    logic [3:0] base;

    assign dropped = ((replaced | stray_beat) ? 4'd1 : 4'd0)
                   + (broken_cell ? 4'd2 : 4'd0)
                   + ((crc_error | empty_cell) ? 4'd2 : 4'd0);
    assign base    = occupancy - dropped;

    always_ff @(posedge clk) begin
        if (reset) begin
            occupancy  <= '0;
            ready_hold <= 1'b0;
        end else begin
            case ({accept, pop})
                2'b10: begin
                    occupancy  <= base + 4'd1;
                    ready_hold <= base < CAPACITY - 4'd1;
                end
                2'b01: begin
                    occupancy  <= base - 4'd1;
                    ready_hold <= base < CAPACITY + 4'd1;
                end
                default: begin
                    occupancy  <= base;
                    ready_hold <= base < CAPACITY;
                end
            endcase
        end
    end

    // The ready register falls one edge after the reset asserts, so the port
    // is also gated by the reset: frx_ready is low in every cycle of it.
    assign frx_ready = ready_hold & ~reset;

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            error_events <= '0;
            empty_event  <= 1'b0;
        end else begin
            error_events <= {1'b0, framing_error} + {1'b0, crc_error};
            empty_event  <= empty_cell;
        end
    end

endmodule
