// ----------------------------------------------------------------
// antenna_sum.sv : saturating sum of four antenna products
// ----------------------------------------------------------------

module antenna_sum (
    input  logic            clock,
    input  logic            reset_n,
    input  logic            product_valid,
    input  logic [3:0][23:0] product_real,
    input  logic [3:0][23:0] product_imag,
    input  logic            product_counted,
    input  logic [8:0]      product_index,
    input  logic            product_last,
    output logic            pair_valid,
    output logic [23:0]     pair_sum_real,
    output logic [23:0]     pair_sum_imag,
    output logic            pair_counted,
    output logic [8:0]      pair_index,
    output logic            pair_last
);

    // ================================================================
    // Carry-save reduction
    // ================================================================

    function automatic logic [51:0] carry_save(input logic [3:0][23:0] operand);
        logic [25:0] a;
        logic [25:0] b;
        logic [25:0] c;
        logic [25:0] d;
        logic [25:0] first_sum;
        logic [25:0] first_carry;
        logic [25:0] second_sum;
        logic [25:0] second_carry;
        a            = 26'($signed(operand[0]));
        b            = 26'($signed(operand[1]));
        c            = 26'($signed(operand[2]));
        d            = 26'($signed(operand[3]));
        first_sum    = a ^ b ^ c;
        first_carry  = {((a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0])), 1'b0};
        second_sum   = first_sum ^ first_carry ^ d;
        second_carry = {((first_sum[24:0] & first_carry[24:0]) | (first_sum[24:0] & d[24:0])
                         | (first_carry[24:0] & d[24:0])), 1'b0};
        return {second_carry, second_sum};
    endfunction

    // Lane output side register, placed in the cell's eastern band
    logic        stage_valid;
    logic [51:0] stage_real;
    logic [51:0] stage_imag;
    logic        stage_counted;
    logic [8:0]  stage_index;
    logic        stage_last;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= product_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (product_valid) begin
            stage_real    <= carry_save(product_real);
            stage_imag    <= carry_save(product_imag);
            stage_counted <= product_counted;
            stage_index   <= product_index;
            stage_last    <= product_last;
        end
    end

    // ================================================================
    // Final add, saturation and pair token
    // ================================================================

    function automatic logic [23:0] finish(input logic [51:0] partial, input logic counted);
        logic [25:0] total;
        total = partial[25:0] + partial[51:26];
        if (!counted) begin
            return 24'd0;
        end
        if (total[25:23] != {3{total[25]}}) begin
            return {total[25], {23{!total[25]}}};
        end
        return total[23:0];
    endfunction

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= stage_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (stage_valid) begin
            pair_sum_real <= finish(stage_real, stage_counted);
            pair_sum_imag <= finish(stage_imag, stage_counted);
            pair_counted  <= stage_counted;
            pair_index    <= stage_index;
            pair_last     <= stage_last;
        end
    end

endmodule
