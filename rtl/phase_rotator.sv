// ----------------------------------------------------------------
// phase_rotator.sv : removes the predicted phase from a pair
// ----------------------------------------------------------------

module phase_rotator (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               in_valid,
    input  logic               in_first,
    input  logic               in_upper,
    input  logic               in_counted,
    input  logic               in_last,
    input  logic signed [23:0] in_real,
    input  logic signed [23:0] in_imag,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine,
    output logic               out_valid,
    output logic               out_first,
    output logic               out_upper,
    output logic               out_counted,
    output logic               out_last,
    output logic signed [23:0] out_real,
    output logic signed [23:0] out_imag
);

    // ================================================================
    // Control pipeline
    // ================================================================

    logic [2:0] valid_stage;
    logic [3:0] flag_stage [3];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            valid_stage <= '0;
        end else begin
            valid_stage <= {valid_stage[1:0], in_valid};
        end
    end

    always_ff @(posedge clock) begin
        flag_stage[0] <= {in_first, in_upper, in_counted, in_last};
        flag_stage[1] <= flag_stage[0];
        flag_stage[2] <= flag_stage[1];
    end

    assign out_valid   = valid_stage[2];
    assign out_first   = flag_stage[2][3];
    assign out_upper   = flag_stage[2][2];
    assign out_counted = flag_stage[2][1];
    assign out_last    = flag_stage[2][0];

    // ================================================================
    // Partial products
    // ================================================================

    // Each 24x16 product is formed as two 8-bit slices of the
    // trigonometric operand, which keeps the first stage near 15 levels.
    function automatic logic [63:0] slice_products(input logic signed [23:0] value,
                                                   input logic signed [15:0] factor);
        logic signed [31:0] low;
        logic signed [31:0] high;
        low    = 32'(value) * 32'($signed({1'b0, factor[7:0]}));
        high   = 32'(value) * 32'($signed(factor[15:8]));
        return {high, low};
    endfunction

    function automatic logic signed [39:0] slice_sum(input logic [63:0] slices);
        return 40'($signed(slices[31:0])) + (40'($signed(slices[63:32])) <<< 8);
    endfunction

    logic [63:0] real_cosine;
    logic [63:0] imag_sine;
    logic [63:0] imag_cosine;
    logic [63:0] real_sine;

    always_ff @(posedge clock) begin
        if (in_valid) begin
            real_cosine <= slice_products(in_real, cosine);
            imag_sine   <= slice_products(in_imag, sine);
            imag_cosine <= slice_products(in_imag, cosine);
            real_sine   <= slice_products(in_real, sine);
        end
    end

    // ================================================================
    // Product sums
    // ================================================================

    localparam logic signed [39:0] HALF = 40'sd8192;

    logic signed [39:0] sum_real_cosine;
    logic signed [39:0] sum_imag_sine;
    logic signed [39:0] sum_imag_cosine;
    logic signed [39:0] sum_real_sine;

    always_ff @(posedge clock) begin
        if (valid_stage[0]) begin
            sum_real_cosine <= slice_sum(real_cosine) + HALF;
            sum_imag_sine   <= slice_sum(imag_sine);
            sum_imag_cosine <= slice_sum(imag_cosine) + HALF;
            sum_real_sine   <= slice_sum(real_sine);
        end
    end

    // ================================================================
    // Round and saturate
    // ================================================================

    function automatic logic signed [23:0] round_saturate(input logic signed [39:0] value);
        logic signed [25:0] shifted;
        shifted = 26'(value >>> 14);
        if (shifted > 26'sd8388607) begin
            return 24'sd8388607;
        end else if (shifted < -26'sd8388608) begin
            return -24'sd8388608;
        end
        return 24'(shifted);
    endfunction

    always_ff @(posedge clock) begin
        if (valid_stage[1]) begin
            out_real <= round_saturate(sum_real_cosine + sum_imag_sine);
            out_imag <= round_saturate(sum_imag_cosine - sum_real_sine);
        end
    end

endmodule
