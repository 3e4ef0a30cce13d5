// ============================================================================
// mcr_regs.sv: register map, counters and configuration bus master
// ============================================================================

module mcr_regs (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // Request from the AHB slave, held while request is high
    input  logic         request,
    input  logic [13:0]  request_address,
    input  logic         request_write,
    input  logic [31:0]  request_write_data,

    // Response to the AHB slave, held while acknowledge is high
    output logic         acknowledge,
    output logic [31:0]  response_data,
    output logic         response_error,

    // Group table in ingress
    output logic         group_request,
    output logic         group_write,
    output logic [9:0]   group_address,
    output logic [31:0]  group_write_data,
    input  logic         group_done,
    input  logic [31:0]  group_read_data,

    // Port table in egress
    output logic         port_request,
    output logic         port_write,
    output logic [9:0]   port_address,
    output logic [63:0]  port_write_data,
    input  logic         port_done,
    input  logic [63:0]  port_read_data,

    // Isolation control and status
    output logic         isolate_write,
    output logic         isolate_value,
    input  logic         isolate_request,
    input  logic         isolated,
    input  logic         isolation_busy,

    // Configuration accesses of the isolation sequencer
    input  logic         iso_cfg_request,
    input  logic         iso_cfg_write,
    input  logic [1:0]   iso_cfg_slice,
    input  logic [5:0]   iso_cfg_address,
    input  logic [31:0]  iso_cfg_write_data,
    output logic         iso_cfg_done,
    output logic [31:0]  iso_cfg_read_data,

    // Counter events
    input  logic         ingress_error_event,
    input  logic         ingress_empty_event,
    input  logic [1:0]   egress_error_events,
    input  logic         egress_empty_event,
    input  logic [1:0]   credit_drop_count,
    input  logic         discard_event,
    input  logic [7:0]   discard_count,

    // Configuration bus to the first stage
    output logic [3:0]   cfg_valid,
    output logic         cfg_write,
    output logic [5:0]   cfg_addr,
    output logic [31:0]  cfg_wdata,
    input  logic         cfg_response_valid,
    input  logic [31:0]  cfg_response_data
);

    // ------------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------------

    logic request_sync;
    logic request_previous;
    logic request_rise;
    logic request_pending;
    logic begin_transfer;

    mcr_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    typedef enum logic [2:0] {
        IDLE   = 3'd0,
        DECODE = 3'd1,
        TABLE  = 3'd2,
        SLICE  = 3'd3,
        ANSWER = 3'd4
    } state_t;

    state_t state;

    // request_previous resets to 1, so a request still high when the core
    // reset ends is never taken as new. A rise seen during a transfer is kept
    // in request_pending and served after it.
    assign request_rise   = request_sync & ~request_previous;
    assign begin_transfer = (state == IDLE) & (request_rise | request_pending) & request_sync;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_previous <= 1'b1;
            request_pending  <= 1'b0;
        end else begin
            request_previous <= request_sync;
            request_pending  <= (request_pending | request_rise) & request_sync & ~begin_transfer;
        end
    end

    // Transfer registers, taken once from the holding registers
    logic [13:0] address;
    logic        write;
    logic [31:0] write_data;
    logic        transfer_clk;

    mcr_clock_gate u_transfer_gate (
        .clk         (clk),
        .enable      (begin_transfer | reset),
        .test_enable (test_enable),
        .gated_clk   (transfer_clk)
    );

    always_ff @(posedge transfer_clk) begin
        if (reset) begin
            address    <= '0;
            write      <= 1'b0;
            write_data <= '0;
        end else begin
            address    <= request_address;
            write      <= request_write;
            write_data <= request_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    // address is the byte address bits 15:2
    logic       is_group;
    logic       is_port;
    logic       is_control;
    logic       is_slice;
    logic [2:0] control_index;
    logic [1:0] slice_index;
    logic [5:0] slice_offset;
    logic       slice_mapped;
    logic       slice_writable;
    logic       unmapped;
    logic       read_only;
    logic       switched;
    logic       decode_error;

    assign is_group       = address[13:10] == 4'h0;
    assign is_port        = address[13:11] == 3'b001;
    assign is_control     = address[13:3] == 11'h200;
    assign is_slice       = address[13:8] == 6'h14;
    assign control_index  = address[2:0];
    assign slice_index    = address[7:6];
    assign slice_offset   = address[5:0];
    assign slice_mapped   = (slice_offset <= 6'd10) | (slice_offset[5:3] == 3'b010);
    assign slice_writable = slice_offset <= 6'd8;
    assign unmapped       = ~(is_group | is_port | is_control | (is_slice & slice_mapped));
    assign read_only      = write & ((is_control & (control_index != 3'd0)) | (is_slice & ~slice_writable));
    assign switched       = is_slice & slice_index[1] & (isolated | isolation_busy);
    assign decode_error   = unmapped | read_only | switched;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Events are registered here first, because they come from the far ends
    // of the strip
    logic                ingress_error_seen;
    logic                ingress_empty_seen;
    logic [1:0]          egress_error_seen;
    logic                egress_empty_seen;
    logic [1:0]          credit_drop_seen;
    logic                discard_seen;
    logic [7:0]          discard_amount;

    always_ff @(posedge clk) begin
        if (reset) begin
            ingress_error_seen <= 1'b0;
            ingress_empty_seen <= 1'b0;
            egress_error_seen  <= '0;
            egress_empty_seen  <= 1'b0;
            credit_drop_seen   <= '0;
            discard_seen       <= 1'b0;
            discard_amount     <= '0;
        end else begin
            ingress_error_seen <= ingress_error_event;
            ingress_empty_seen <= ingress_empty_event;
            egress_error_seen  <= egress_error_events;
            egress_empty_seen  <= egress_empty_event;
            credit_drop_seen   <= credit_drop_count;
            discard_seen       <= discard_event;
            discard_amount     <= discard_event ? discard_count : 8'h00;
        end
    end

    // Control offsets 0x08 to 0x1C, in order
    localparam int COUNTERS = 6;

    logic [COUNTERS-1:0][15:0] counter;
    logic [COUNTERS-1:0][15:0] increment;
    logic [COUNTERS-1:0]       counter_event;

    assign increment[0] = {15'd0, ingress_error_seen};
    assign increment[1] = {15'd0, ingress_empty_seen};
    assign increment[2] = {14'd0, egress_error_seen};
    assign increment[3] = {15'd0, egress_empty_seen};
    assign increment[4] = {14'd0, credit_drop_seen};
    assign increment[5] = {8'd0, discard_amount};

    assign counter_event[0] = ingress_error_seen;
    assign counter_event[1] = ingress_empty_seen;
    assign counter_event[2] = |egress_error_seen;
    assign counter_event[3] = egress_empty_seen;
    assign counter_event[4] = |credit_drop_seen;
    assign counter_event[5] = discard_seen;

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic counter_clk;

        mcr_clock_gate u_gate (
            .clk         (clk),
            .enable      (counter_event[index] | reset),
            .test_enable (test_enable),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (reset) begin
                counter[index] <= '0;
            end else begin
                counter[index] <= counter[index] + increment[index];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port table holding register
    // ------------------------------------------------------------------------

    logic [31:0] port_holding;
    logic        holding_load;
    logic        holding_clk;

    assign holding_load = (state == DECODE) & ~decode_error & is_port & write & ~address[0];

    mcr_clock_gate u_holding_gate (
        .clk         (clk),
        .enable      (holding_load | reset),
        .test_enable (test_enable),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        if (reset) begin
            port_holding <= '0;
        end else begin
            port_holding <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Transfer sequence
    // ------------------------------------------------------------------------

    logic        control_read;
    logic [31:0] control_data;
    logic        table_access;
    logic        slice_access;
    logic        slice_done;
    logic [31:0] slice_read_data;
    logic        finish;
    logic        finish_error;
    logic [31:0] finish_data;
    logic        dropped;

    always_comb begin
        case (control_index)
            3'd0:    control_data = {31'd0, isolate_request};
            3'd1:    control_data = {30'd0, isolation_busy, isolated};
            3'd2:    control_data = {16'd0, counter[0]};
            3'd3:    control_data = {16'd0, counter[1]};
            3'd4:    control_data = {16'd0, counter[2]};
            3'd5:    control_data = {16'd0, counter[3]};
            3'd6:    control_data = {16'd0, counter[4]};
            default: control_data = {16'd0, counter[5]};
        endcase
    end

    assign control_read = is_control & ~write;
    assign table_access = is_group | (is_port & (~write | address[0]));
    assign slice_access = is_slice;

    always_comb begin
        finish       = 1'b0;
        finish_error = 1'b0;
        finish_data  = '0;
        case (state)
            DECODE: begin
                if (decode_error) begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end else if (!table_access && !slice_access) begin
                    finish      = 1'b1;
                    finish_data = control_read ? control_data : '0;
                end
            end
            TABLE: begin
                finish = group_done | port_done;
                if (write) begin
                    finish_data = '0;
                end else if (is_group) begin
                    finish_data = group_read_data;
                end else begin
                    finish_data = address[0] ? port_read_data[63:32] : port_read_data[31:0];
                end
            end
            SLICE: begin
                finish      = slice_done;
                finish_data = write ? '0 : slice_read_data;
            end
            default: begin
                finish = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state         <= IDLE;
            acknowledge   <= 1'b0;
            dropped       <= 1'b0;
            group_request <= 1'b0;
            port_request  <= 1'b0;
            isolate_write <= 1'b0;
            isolate_value <= 1'b0;
        end else begin
            group_request <= 1'b0;
            port_request  <= 1'b0;
            isolate_write <= 1'b0;
            case (state)
                IDLE: begin
                    if (begin_transfer) begin
                        state   <= DECODE;
                        dropped <= 1'b0;
                    end
                end
                ANSWER: begin
                    if (!request_sync) begin
                        state       <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        dropped <= 1'b1;
                    end
                    if (finish) begin
                        // A request that fell meanwhile was abandoned by the
                        // AHB side and gets no acknowledge
                        if (dropped || !request_sync) begin
                            state <= IDLE;
                        end else begin
                            state       <= ANSWER;
                            acknowledge <= 1'b1;
                        end
                    end else if (state == DECODE) begin
                        if (table_access) begin
                            state         <= TABLE;
                            group_request <= is_group;
                            port_request  <= is_port;
                        end else begin
                            state <= SLICE;
                        end
                    end
                    if (state == DECODE && !decode_error && is_control && write) begin
                        isolate_write <= 1'b1;
                        isolate_value <= write_data[0];
                    end
                end
            endcase
        end
    end

    // Response registers are held while acknowledge is high: they load only
    // on finish, which is never set while acknowledge is high, and they have
    // no reset, since the AHB side may act on an acknowledge that crossed
    // before a core reset.
    logic response_clk;

    mcr_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data  <= finish_data;
        response_error <= finish_error;
    end

    // Table access fields come straight from the transfer registers
    assign group_write      = write;
    assign group_address    = address[9:0];
    assign group_write_data = write_data;
    assign port_write       = write;
    assign port_address     = address[10:1];
    assign port_write_data  = {write_data, port_holding};

    // ------------------------------------------------------------------------
    // Configuration bus master
    // ------------------------------------------------------------------------

    // The isolation sequencer goes first. A write is done once it has passed
    // both stages, and a read when its response returns.
    localparam logic WRITE_STAGES = 1'd1;

    typedef enum logic [1:0] {
        ENGINE_IDLE = 2'd0,
        ENGINE_WAIT = 2'd1,
        ENGINE_DONE = 2'd2
    } engine_state_t;

    engine_state_t engine_state;
    logic          engine_start;
    logic          engine_iso;
    logic          engine_owner_iso;
    logic          engine_read;
    logic          engine_count;
    logic          engine_finish;
    logic          start_write;
    logic [1:0]    start_slice;
    logic [5:0]    start_address;
    logic [31:0]   start_data;
    logic          engine_clk;
    logic [31:0]   engine_read_data;

    assign engine_iso    = iso_cfg_request;
    assign engine_start  = (engine_state == ENGINE_IDLE) & (iso_cfg_request | (state == SLICE));
    assign start_write   = engine_iso ? iso_cfg_write : write;
    assign start_slice   = engine_iso ? iso_cfg_slice : slice_index;
    assign start_address = engine_iso ? iso_cfg_address : slice_offset;
    assign start_data    = engine_iso ? iso_cfg_write_data : write_data;
    assign engine_finish = (engine_state == ENGINE_WAIT) & (engine_read ? cfg_response_valid : (engine_count == WRITE_STAGES));

    always_ff @(posedge clk) begin
        if (reset) begin
            engine_state     <= ENGINE_IDLE;
            engine_owner_iso <= 1'b0;
            engine_read      <= 1'b0;
            engine_count     <= 1'b0;
            cfg_valid        <= '0;
        end else begin
            cfg_valid <= '0;
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_start) begin
                        engine_state              <= ENGINE_WAIT;
                        engine_owner_iso          <= engine_iso;
                        engine_read               <= ~start_write;
                        engine_count              <= 1'b0;
                        cfg_valid[start_slice]    <= 1'b1;
                    end
                end
                ENGINE_WAIT: begin
                    engine_count <= engine_count + 1'b1;
                    if (engine_finish) begin
                        engine_state <= ENGINE_DONE;
                    end
                end
                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    mcr_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_start | reset),
        .test_enable (test_enable),
        .gated_clk   (engine_clk)
    );

    always_ff @(posedge engine_clk) begin
        if (reset) begin
            cfg_write <= 1'b0;
            cfg_addr  <= '0;
            cfg_wdata <= '0;
        end else begin
            cfg_write <= start_write;
            cfg_addr  <= start_address;
            cfg_wdata <= start_data;
        end
    end

    logic engine_data_clk;

    mcr_clock_gate u_engine_data_gate (
        .clk         (clk),
        .enable      (engine_finish | reset),
        .test_enable (test_enable),
        .gated_clk   (engine_data_clk)
    );

    always_ff @(posedge engine_data_clk) begin
        if (reset) begin
            engine_read_data <= '0;
        end else begin
            engine_read_data <= engine_read ? cfg_response_data : '0;
        end
    end

    assign slice_done        = (engine_state == ENGINE_DONE) & ~engine_owner_iso;
    assign slice_read_data   = engine_read_data;
    assign iso_cfg_done      = (engine_state == ENGINE_DONE) & engine_owner_iso;
    assign iso_cfg_read_data = engine_read_data;

endmodule
