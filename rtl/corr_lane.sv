// ----------------------------------------------------------------
// corr_lane.sv : complex conjugate multiply of one lane
// ----------------------------------------------------------------

module corr_lane (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        operand_valid,
    input  logic [23:0] current,
    input  logic [23:0] previous,
    output logic [23:0] product_real,
    output logic [23:0] product_imag
);

    logic stage1_valid;
    logic stage2_valid;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= operand_valid;
            stage2_valid <= stage1_valid;
        end
    end

    // ================================================================
    // Stage 1: partial products
    // ================================================================

    // Each 12x12 product is split at bit 6 of the previous estimate: a
    // signed high part and an unsigned low part.
    logic signed [11:0] current_i;
    logic signed [11:0] current_q;
    logic signed [5:0]  previous_i_high;
    logic signed [5:0]  previous_q_high;
    logic signed [6:0]  previous_i_low;
    logic signed [6:0]  previous_q_low;

    assign current_i       = current[11:0];
    assign current_q       = current[23:12];
    assign previous_i_high = previous[11:6];
    assign previous_q_high = previous[23:18];
    assign previous_i_low  = {1'b0, previous[5:0]};
    assign previous_q_low  = {1'b0, previous[17:12]};

    logic signed [17:0] ii_high;
    logic signed [17:0] ii_low;
    logic signed [17:0] qq_high;
    logic signed [17:0] qq_low;
    logic signed [17:0] qi_high;
    logic signed [17:0] qi_low;
    logic signed [17:0] iq_high;
    logic signed [17:0] iq_low;

    always_ff @(posedge clock) begin
        if (operand_valid) begin
            ii_high <= 18'(current_i * previous_i_high);
            ii_low  <= 18'(current_i * previous_i_low);
            qq_high <= 18'(current_q * previous_q_high);
            qq_low  <= 18'(current_q * previous_q_low);
            qi_high <= 18'(current_q * previous_i_high);
            qi_low  <= 18'(current_q * previous_i_low);
            iq_high <= 18'(current_i * previous_q_high);
            iq_low  <= 18'(current_i * previous_q_low);
        end
    end

    // ================================================================
    // Stage 2: exact sums
    // ================================================================

    logic signed [24:0] sum_real;
    logic signed [24:0] sum_imag;

    always_ff @(posedge clock) begin
        if (stage1_valid) begin
            sum_real <= ((25'(ii_high) + 25'(qq_high)) <<< 6) + 25'(ii_low) + 25'(qq_low);
            sum_imag <= ((25'(qi_high) - 25'(iq_high)) <<< 6) + 25'(qi_low) - 25'(iq_low);
        end
    end

    // ================================================================
    // Stage 3: saturation and lane output register
    // ================================================================

    function automatic logic [23:0] saturate(input logic signed [24:0] value);
        if (value[24] != value[23]) begin
            return {value[24], {23{!value[24]}}};
        end
        return value[23:0];
    endfunction

    always_ff @(posedge clock) begin
        if (stage2_valid) begin
            product_real <= saturate(sum_real);
            product_imag <= saturate(sum_imag);
        end
    end

endmodule
