// ----------------------------------------------------------------
// antenna_sum.sv : saturating sum of four antenna products
// ----------------------------------------------------------------

module antenna_sum #(
    parameter bit SERIAL = 1'b0
) (
    input  logic            clock,
    input  logic            reset_n,
    input  logic            slice_valid,
    input  logic            slice_first,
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
            stage_valid <= !SERIAL && product_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (!SERIAL && product_valid) begin
            stage_real    <= carry_save(product_real);
            stage_imag    <= carry_save(product_imag);
            stage_counted <= product_counted;
            stage_index   <= product_index;
            stage_last    <= product_last;
        end
    end

    // ================================================================
    // Running sum over slices
    // ================================================================

    // With SERIAL each slice brings this cell's product of one antenna,
    // and the last slice comes with product_valid. The running sum stays
    // exact, so saturating only its total with the last product gives the
    // result of the four-input sum one cycle sooner.
    logic [25:0] running_real;
    logic [25:0] running_imag;

    always_ff @(posedge clock) begin
        if (SERIAL && slice_valid) begin
            running_real <= slice_first ? 26'($signed(product_real[0])) : running_real + 26'($signed(product_real[0]));
            running_imag <= slice_first ? 26'($signed(product_imag[0])) : running_imag + 26'($signed(product_imag[0]));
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

    logic        final_valid;
    logic [51:0] final_real;
    logic [51:0] final_imag;
    logic        final_counted;
    logic [8:0]  final_index;
    logic        final_last;

    assign final_valid   = SERIAL ? product_valid : stage_valid;
    assign final_real    = SERIAL ? {running_real, 26'($signed(product_real[0]))} : stage_real;
    assign final_imag    = SERIAL ? {running_imag, 26'($signed(product_imag[0]))} : stage_imag;
    assign final_counted = SERIAL ? product_counted : stage_counted;
    assign final_index   = SERIAL ? product_index : stage_index;
    assign final_last    = SERIAL ? product_last : stage_last;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= final_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (final_valid) begin
            pair_sum_real <= finish(final_real, final_counted);
            pair_sum_imag <= finish(final_imag, final_counted);
            pair_counted  <= final_counted;
            pair_index    <= final_index;
            pair_last     <= final_last;
        end
    end

endmodule
