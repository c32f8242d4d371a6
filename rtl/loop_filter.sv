// ----------------------------------------------------------------
// loop_filter.sv : proportional-integral filters of one cell
// ----------------------------------------------------------------

module loop_filter (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        angle_valid,
    input  logic [1:0]  angle_vector,
    input  logic [15:0] angle,
    input  logic        lower_counted,
    input  logic        upper_counted,
    input  logic        evaluate,
    input  logic [15:0] freq_kp,
    input  logic [15:0] freq_ki,
    input  logic [15:0] time_kp,
    input  logic [15:0] time_ki,
    output logic        update_valid,
    output logic        update_evaluate,
    output logic        freq_run,
    output logic        time_run,
    output logic [23:0] next_freq,
    output logic [23:0] next_time,
    output logic [15:0] freq_error,
    output logic [15:0] time_error
);

    localparam logic [1:0] VECTOR_TOTAL = 2'd0;
    localparam logic [1:0] VECTOR_UPPER = 2'd1;
    localparam logic [1:0] VECTOR_LOWER = 2'd2;

    // ================================================================
    // Errors
    // ================================================================

    // The frequency error is known two cycles before the timing error,
    // so both loops share one pair of gain multipliers and one integrator
    // adder. The counted flags and the gains hold until the next symbol
    // starts, which cannot happen before this evaluation is done.
    logic total_arrives;
    logic lower_arrives;

    assign total_arrives = angle_valid && angle_vector == VECTOR_TOTAL;
    assign lower_arrives = angle_valid && angle_vector == VECTOR_LOWER;
    assign freq_run      = lower_counted | upper_counted;
    assign time_run      = lower_counted & upper_counted;

    logic [15:0] upper_angle;

    always_ff @(posedge clock) begin
        if (angle_valid && angle_vector == VECTOR_UPPER) begin
            upper_angle <= angle;
        end
    end

    logic        operand_valid;
    logic        operand_time;
    logic [15:0] operand_error;
    logic [15:0] operand_kp;
    logic [15:0] operand_ki;

    always_ff @(posedge clock) begin
        if (total_arrives) begin
            operand_time  <= 1'b0;
            operand_error <= freq_run ? angle : 16'd0;
            operand_kp    <= freq_kp;
            operand_ki    <= freq_ki;
            freq_error    <= freq_run ? angle : 16'd0;
        end
        if (lower_arrives) begin
            operand_time  <= 1'b1;
            operand_error <= time_run ? upper_angle - angle : 16'd0;
            operand_kp    <= time_kp;
            operand_ki    <= time_ki;
            time_error    <= time_run ? upper_angle - angle : 16'd0;
        end
    end

    // ================================================================
    // Gain products
    // ================================================================

    // A 16x16 product as two 8-bit slices of the gain, joined in the
    // integrator stage
    function automatic logic [47:0] slice_products(input logic signed [15:0] error,
                                                   input logic [15:0] gain);
        logic signed [23:0] low;
        logic signed [23:0] high;
        low  = 24'(error) * 24'($signed({1'b0, gain[7:0]}));
        high = 24'(error) * 24'($signed({1'b0, gain[15:8]}));
        return {high, low};
    endfunction

    function automatic logic signed [31:0] slice_sum(input logic [47:0] slices);
        return 32'($signed(slices[23:0])) + (32'($signed(slices[47:24])) <<< 8);
    endfunction

    logic        product_valid;
    logic        product_time;
    logic [47:0] proportional_slices;
    logic [47:0] integral_slices;

    always_ff @(posedge clock) begin
        if (operand_valid) begin
            product_time        <= operand_time;
            proportional_slices <= slice_products(operand_error, operand_kp);
            integral_slices     <= slice_products(operand_error, operand_ki);
        end
    end

    // ================================================================
    // Integrators
    // ================================================================

    function automatic logic signed [39:0] integrate(input logic signed [39:0] integral,
                                                     input logic [47:0] slices);
        logic signed [41:0] total;
        total = 42'(integral) + 42'($signed(slices[23:0])) + (42'($signed(slices[47:24])) <<< 8);
        if (total > 42'sd549755813887) begin
            return 40'sd549755813887;
        end else if (total < -42'sd549755813888) begin
            return -40'sd549755813888;
        end
        return 40'(total);
    endfunction

    logic signed [39:0] freq_integrator;
    logic signed [39:0] time_integrator;
    logic signed [39:0] integrated;
    logic signed [31:0] freq_proportional;
    logic signed [31:0] time_proportional;

    assign integrated = integrate(product_time ? time_integrator : freq_integrator, integral_slices);

    // An error of zero leaves an integrator unchanged, so a loop that
    // does not run needs no enable of its own here.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            freq_integrator <= '0;
            time_integrator <= '0;
        end else if (product_valid && evaluate) begin
            if (product_time) begin
                time_integrator <= integrated;
            end else begin
                freq_integrator <= integrated;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (product_valid && !product_time) begin
            freq_proportional <= slice_sum(proportional_slices);
        end
        if (product_valid && product_time) begin
            time_proportional <= slice_sum(proportional_slices);
        end
    end

    // ================================================================
    // Valid chain
    // ================================================================

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            update_valid  <= 1'b0;
        end else begin
            operand_valid <= total_arrives | lower_arrives;
            product_valid <= operand_valid;
            update_valid  <= product_valid & product_time;
        end
    end

    // ================================================================
    // Loop words
    // ================================================================

    function automatic logic [23:0] word(input logic signed [39:0] integral,
                                         input logic signed [31:0] proportional);
        logic signed [40:0] total;
        logic signed [24:0] shifted;
        total   = 41'(integral) + 41'(proportional);
        shifted = 25'(total >>> 16);
        if (shifted > 25'sd8388607) begin
            return 24'h7FFFFF;
        end else if (shifted < -25'sd8388608) begin
            return 24'h800000;
        end
        return 24'(shifted);
    endfunction

    assign update_evaluate = evaluate;
    assign next_freq       = word(freq_integrator, freq_proportional);
    assign next_time       = word(time_integrator, time_proportional);

endmodule
