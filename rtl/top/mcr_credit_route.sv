// ============================================================================
// mcr_credit_route.sv: credit return lanes from the west edge
// ============================================================================

module mcr_credit_route (
    input  logic            clk,
    input  logic            reset,

    // Credit return pins, one lane per slice
    input  logic [3:0]      fcr_valid,
    input  logic [11:0]     fcr_card,

    // Slices 2 and 3 held in reset by isolation
    input  logic            switched_reset,

    // Credit return to each slice
    output logic [3:0]      cr_valid,
    output logic [3:0][2:0] cr_card,

    // Returns dropped in the previous cycle
    output logic [1:0]      drop_count
);

    // Lane k runs 216 um per slice to the east, so it has one register at the
    // edge and k more along the strip. Lane 0 has one more as well: a slice
    // leaves the core reset two edges after the top, and a return taken at
    // the edge in the first cycle after the reset must reach slice 0 after it
    // has left, as on lane 1.
    logic [3:0] edge_valid;
    logic [3:0] forward_valid;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        localparam int STAGES = (lane == 0) ? 1 : lane;

        logic [STAGES:0]      valid_pipe;
        logic [STAGES:0][2:0] card_pipe;

        // Edge register
        always_ff @(posedge clk) begin
            if (reset) begin
                valid_pipe[0] <= 1'b0;
                card_pipe[0]  <= '0;
            end else begin
                valid_pipe[0] <= fcr_valid[lane];
                card_pipe[0]  <= fcr_card[3*lane +: 3];
            end
        end

        assign edge_valid[lane] = valid_pipe[0];

        if (lane >= 2) begin : g_switched
            assign forward_valid[lane] = valid_pipe[0] & ~switched_reset;
        end else begin : g_always_on
            assign forward_valid[lane] = valid_pipe[0];
        end

        // Strip registers
        for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
            always_ff @(posedge clk) begin
                if (reset) begin
                    valid_pipe[stage] <= 1'b0;
                    card_pipe[stage]  <= '0;
                end else begin
                    valid_pipe[stage] <= (stage == 1) ? forward_valid[lane] : valid_pipe[stage-1];
                    card_pipe[stage]  <= card_pipe[stage-1];
                end
            end
        end

        assign cr_valid[lane] = valid_pipe[STAGES];
        assign cr_card[lane]  = card_pipe[STAGES];
    end

    // ------------------------------------------------------------------------
    // Drop count
    // ------------------------------------------------------------------------

    logic [1:0] dropped;

    assign dropped = {1'b0, edge_valid[2] & switched_reset} + {1'b0, edge_valid[3] & switched_reset};

    always_ff @(posedge clk) begin
        if (reset) begin
            drop_count <= '0;
        end else begin
            drop_count <= dropped;
        end
    end

endmodule
