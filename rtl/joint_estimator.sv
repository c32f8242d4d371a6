// ----------------------------------------------------------------
// joint_estimator.sv : two-cell solve of one antenna's pilot pair
// ----------------------------------------------------------------

module joint_estimator (
    input  logic                  clock,
    input  logic                  scan_en,
    input  logic [3:0]            stage_valid,
    input  logic [63:0]           pair_data,
    input  logic [1:0][1:0][1:0]  reference_symbol,
    input  logic signed [1:0]     weight_real,
    input  logic signed [1:0]     weight_imag,
    output logic [1:0][23:0]      estimate
);

    // ================================================================
    // Stage clocks
    // ================================================================

    // Each stage is clocked only in the cycle its beat arrives, as marked
    // by stage_valid.
    logic [3:0] stage_clock;

    for (genvar k = 0; k < 4; k++) begin : g_stage_gate
        clock_gate u_clock_gate (
            .clock       (clock),
            .enable      (stage_valid[k]),
            .test_enable (scan_en),
            .gated_clock (stage_clock[k])
        );
    end

    // ================================================================
    // Element sums
    // ================================================================

    // A product of a QPSK symbol with y is +-(I + Q) or +-(I - Q) in each
    // component, so these four sums are all the numerators need.
    logic signed [16:0] element_sum        [2];
    logic signed [16:0] element_difference [2];

    always_ff @(posedge stage_clock[0]) begin
        for (int e = 0; e < 2; e++) begin
            element_sum[e]  <= 17'(signed'(pair_data[32*e +: 16])) + 17'(signed'(pair_data[32*e+16 +: 16]));
            element_difference[e] <= 17'(signed'(pair_data[32*e +: 16])) - 17'(signed'(pair_data[32*e+16 +: 16]));
        end
    end

    // ================================================================
    // Numerators
    // ================================================================

    // s_x * x + s_y * y with the negations folded into one adder
    function automatic logic signed [18:0] signed_pair(
        input logic signed [16:0] x,
        input logic               negate_x,
        input logic signed [16:0] y,
        input logic               negate_y
    );
        logic signed [18:0] x_term;
        logic signed [18:0] y_term;
        x_term = 19'(x) ^ {19{negate_x}};
        y_term = 19'(y) ^ {19{negate_y}};
        return x_term + y_term + 19'(negate_x) + 19'(negate_y);
    endfunction

    // Re(r * y) uses I - Q when the signs of r agree, else I + Q, negated
    // when r has I = -1. Im(r * y) takes the other sum, negated when Q = -1.
    function automatic logic signed [16:0] real_operand(
        input logic [1:0]         code,
        input logic signed [16:0] sum,
        input logic signed [16:0] difference
    );
        return (code[0] == code[1]) ? difference : sum;
    endfunction

    function automatic logic signed [16:0] imag_operand(
        input logic [1:0]         code,
        input logic signed [16:0] sum,
        input logic signed [16:0] difference
    );
        return (code[0] == code[1]) ? sum : difference;
    endfunction

    // N_0 = r11 y0 - r10 y1, N_1 = r00 y1 - r01 y0. The codes are
    // registered in each estimator so that their fan-out starts from local
    // flops. N needs 19 bits, since r11 y0 and -r10 y1 can both reach 65536.
    logic        [1:0]  code_plus      [2];
    logic        [1:0]  code_minus     [2];
    logic signed [18:0] numerator_real [2];
    logic signed [18:0] numerator_imag [2];

    always_ff @(posedge clock) begin
        code_plus[0]  <= reference_symbol[1][1];
        code_minus[0] <= reference_symbol[1][0];
        code_plus[1]  <= reference_symbol[0][0];
        code_minus[1] <= reference_symbol[0][1];
    end

    always_ff @(posedge stage_clock[1]) begin
        for (int c = 0; c < 2; c++) begin
            numerator_real[c] <= signed_pair(
                real_operand(code_plus[c], element_sum[c], element_difference[c]), code_plus[c][0],
                real_operand(code_minus[c], element_sum[1-c], element_difference[1-c]), !code_minus[c][0]);
            numerator_imag[c] <= signed_pair(
                imag_operand(code_plus[c], element_sum[c], element_difference[c]), code_plus[c][1],
                imag_operand(code_minus[c], element_sum[1-c], element_difference[1-c]), !code_minus[c][1]);
        end
    end

    // ================================================================
    // Weight
    // ================================================================

    // Each component of w * N is a * first + b * second with a, b in
    // {0, +-1}. At most the second operand is inverted in the adder, and a
    // sum that must be negated as a whole is negated in the rounding stage
    // instead, so this stage holds one adder with a single carry-in.
    typedef struct packed {
        logic zero_first;
        logic zero_second;
        logic invert_second;
        logic negate;
    } weight_control_t;

    function automatic weight_control_t weight_control(
        input logic signed [1:0] first_weight,
        input logic signed [1:0] second_weight
    );
        weight_control_t control;
        control.zero_first    = (first_weight == 2'sd0);
        control.zero_second   = (second_weight == 2'sd0);
        control.invert_second = !control.zero_first && !control.zero_second && (first_weight != second_weight);
        control.negate        = first_weight[1] || (control.zero_first && second_weight[1]);
        return control;
    endfunction

    function automatic logic signed [19:0] weighted_sum(
        input logic signed [18:0] first,
        input logic signed [18:0] second,
        input logic               zero_first,
        input logic               zero_second,
        input logic               invert_second
    );
        logic signed [19:0] first_term;
        logic signed [19:0] second_term;
        first_term  = zero_first ? 20'sd0 : 20'(first);
        second_term = zero_second ? 20'sd0 : (20'(second) ^ {20{invert_second}});
        return first_term + second_term + 20'(invert_second);
    endfunction

    // Real part is wr Nr - wi Ni, imaginary part wr Ni + wi Nr
    weight_control_t    control_real;
    weight_control_t    control_imag;
    logic               negate_real;
    logic               negate_imag;
    logic signed [19:0] weighted_real [2];
    logic signed [19:0] weighted_imag [2];

    always_ff @(posedge clock) begin
        control_real <= weight_control(weight_real, -weight_imag);
        control_imag <= weight_control(weight_real, weight_imag);
    end

    always_ff @(posedge stage_clock[2]) begin
        for (int c = 0; c < 2; c++) begin
            weighted_real[c] <= weighted_sum(numerator_real[c], numerator_imag[c], control_real.zero_first,
                                             control_real.zero_second, control_real.invert_second);
            weighted_imag[c] <= weighted_sum(numerator_imag[c], numerator_real[c], control_imag.zero_first,
                                             control_imag.zero_second, control_imag.invert_second);
        end
        negate_real <= control_real.negate;
        negate_imag <= control_imag.negate;
    end

    // ================================================================
    // Rounding
    // ================================================================

    // sat12(+-round half to even of x / 64). Ties to even is symmetric, so
    // -rne(q + f) = ~q + (1 - up) needs no adder beyond the rounding one.
    function automatic logic [11:0] round_saturate(input logic signed [19:0] x, input logic negate);
        logic signed [13:0] quotient;
        logic signed [13:0] operand;
        logic               round_up;
        logic signed [14:0] rounded;
        quotient = x[19:6];
        operand  = quotient ^ {14{negate}};
        round_up = x[5] && ((x[4:0] != 5'd0) || quotient[0]);
        rounded  = 15'(operand) + 15'(round_up ^ negate);
        if (rounded > 15'sd2047) begin
            return 12'h7FF;
        end else if (rounded < -15'sd2048) begin
            return 12'h800;
        end else begin
            return rounded[11:0];
        end
    endfunction

    always_ff @(posedge stage_clock[3]) begin
        for (int c = 0; c < 2; c++) begin
            estimate[c] <= {round_saturate(weighted_imag[c], negate_imag), round_saturate(weighted_real[c], negate_real)};
        end
    end

endmodule
