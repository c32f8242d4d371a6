// ----------------------------------------------------------------
// reset_synchronizer.sv : both-edge reset synchronizer with scan bypass
// ----------------------------------------------------------------

module reset_synchronizer #(
    parameter int STAGES = 3
) (
    input  logic clock,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n,
    output logic reset_next_n
);

    logic [STAGES-1:0] stage;
    logic              delayed;

    // Assertion is synchronized as well as release, so the pin must stay
    // low for longer than one period of this clock to be seen at all.
    always_ff @(posedge clock) begin
        stage <= {stage[STAGES-2:0], reset_in_n};
    end

    // The logic's reset follows the last stage by one more flop, so the
    // port flops that take the last stage itself close their handshake one
    // edge before the logic behind them enters reset. Only the last stage
    // fans out, as a synchronizer must.
    always_ff @(posedge clock) begin
        delayed <= stage[STAGES-1];
    end

    assign reset_out_n  = scan_mode ? reset_in_n : delayed;
    assign reset_next_n = scan_mode ? reset_in_n : stage[STAGES-1];

endmodule
