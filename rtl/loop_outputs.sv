// ----------------------------------------------------------------
// loop_outputs.sv : front-end and equalizer port registers
// ----------------------------------------------------------------

module loop_outputs (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             update_valid,
    input  logic             update_evaluate,
    input  logic [1:0]       freq_run,
    input  logic [1:0]       time_run,
    input  logic [1:0][23:0] next_freq,
    input  logic [1:0][23:0] next_time,
    input  logic [1:0][15:0] freq_error,
    input  logic [1:0][15:0] time_error,
    input  logic [1:0][5:0]  level,
    output logic             fe_update,
    output logic [23:0]      fe_c0_freq,
    output logic [23:0]      fe_c0_time,
    output logic [23:0]      fe_c1_freq,
    output logic [23:0]      fe_c1_time,
    output logic             eq_valid,
    output logic [15:0]      eq_c0_freq_error,
    output logic [15:0]      eq_c0_time_error,
    output logic [5:0]       eq_c0_level,
    output logic [15:0]      eq_c1_freq_error,
    output logic [15:0]      eq_c1_time_error,
    output logic [5:0]       eq_c1_level,
    output logic             evaluation,
    output logic             evaluation_done
);

    logic evaluated;

    assign evaluated = update_valid & update_evaluate;

    // ================================================================
    // Pulses
    // ================================================================

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            fe_update       <= 1'b0;
            eq_valid        <= 1'b0;
            evaluation_done <= 1'b0;
        end else begin
            fe_update       <= evaluated;
            eq_valid        <= evaluated;
            evaluation_done <= update_valid;
        end
    end

    assign evaluation = fe_update;

    // ================================================================
    // Loop words
    // ================================================================

    // These registers are the loop words themselves, read back by the
    // phase generators, so a loop that does not run simply holds them.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            fe_c0_freq <= '0;
            fe_c0_time <= '0;
            fe_c1_freq <= '0;
            fe_c1_time <= '0;
        end else if (evaluated) begin
            if (freq_run[0]) begin
                fe_c0_freq <= next_freq[0];
            end
            if (time_run[0]) begin
                fe_c0_time <= next_time[0];
            end
            if (freq_run[1]) begin
                fe_c1_freq <= next_freq[1];
            end
            if (time_run[1]) begin
                fe_c1_time <= next_time[1];
            end
        end
    end

    // ================================================================
    // Equalizer status
    // ================================================================

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            eq_c0_freq_error <= '0;
            eq_c0_time_error <= '0;
            eq_c0_level      <= '0;
            eq_c1_freq_error <= '0;
            eq_c1_time_error <= '0;
            eq_c1_level      <= '0;
        end else if (evaluated) begin
            eq_c0_freq_error <= freq_error[0];
            eq_c0_time_error <= time_error[0];
            eq_c0_level      <= level[0];
            eq_c1_freq_error <= freq_error[1];
            eq_c1_time_error <= time_error[1];
            eq_c1_level      <= level[1];
        end
    end

endmodule
