// ----------------------------------------------------------------
// loop_accumulator.sv : Doppler and sampling-offset accumulators
// ----------------------------------------------------------------

module loop_accumulator (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               in_valid,
    input  logic               in_first,
    input  logic               in_upper,
    input  logic               in_counted,
    input  logic               in_last,
    input  logic signed [23:0] in_real,
    input  logic signed [23:0] in_imag,
    output logic               result_valid,
    output logic signed [39:0] total_real,
    output logic signed [39:0] total_imag,
    output logic signed [39:0] upper_real,
    output logic signed [39:0] upper_imag,
    output logic signed [39:0] lower_real,
    output logic signed [39:0] lower_imag,
    output logic               lower_counted,
    output logic               upper_counted
);

    // ================================================================
    // Symbol end
    // ================================================================

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= in_valid & in_last;
        end
    end

    // ================================================================
    // Accumulators
    // ================================================================

    // D is kept whole and S as its two halves: the upper sum is (D+S)/2
    // and the lower sum (D-S)/2, which the angle unit takes directly.
    logic signed [39:0] addend_real;
    logic signed [39:0] addend_imag;

    assign addend_real = 40'(in_real);
    assign addend_imag = 40'(in_imag);

    // Each add is one cycle behind its load select and is never retimed
    always_ff @(posedge clock) begin
        if (in_valid) begin
            total_real <= (in_first ? 40'sd0 : total_real) + addend_real;
            total_imag <= (in_first ? 40'sd0 : total_imag) + addend_imag;
            upper_real <= (in_first ? 40'sd0 : upper_real) + (in_upper ? addend_real : 40'sd0);
            upper_imag <= (in_first ? 40'sd0 : upper_imag) + (in_upper ? addend_imag : 40'sd0);
            lower_real <= (in_first ? 40'sd0 : lower_real) + (in_upper ? 40'sd0 : addend_real);
            lower_imag <= (in_first ? 40'sd0 : lower_imag) + (in_upper ? 40'sd0 : addend_imag);
        end
    end

    // ================================================================
    // Counted pairs per half
    // ================================================================

    always_ff @(posedge clock) begin
        if (in_valid) begin
            lower_counted <= (!in_first & lower_counted) | (in_counted & !in_upper);
            upper_counted <= (!in_first & upper_counted) | (in_counted & in_upper);
        end
    end

endmodule
