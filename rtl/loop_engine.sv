// ----------------------------------------------------------------
// loop_engine.sv : per-cell tracking loops and output ports
// ----------------------------------------------------------------

module loop_engine #(
    parameter int LANES = 8
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  scan_en,
    input  logic                  config_valid,
    input  logic                  config_enable,
    input  logic [3:0][15:0]      slot_distance,
    input  logic [3:0]            slot_first_of_burst,
    input  logic [3:0][15:0]      slot_freq_kp,
    input  logic [3:0][15:0]      slot_freq_ki,
    input  logic [3:0][15:0]      slot_time_kp,
    input  logic [3:0][15:0]      slot_time_ki,
    input  logic [3:0][9:0]       slot_carrier_offset,
    input  logic [3:0][9:0]       slot_split,
    input  logic [3:0][3:0]       slot_spacing,
    input  logic                  next_symbol_waiting,
    input  logic [1:0]            next_symbol_slot,
    output logic                  phase_ready,
    input  logic                  symbol_start,
    input  logic [1:0]            symbol_slot,
    output logic                  evaluation_done,
    input  logic [1:0]            pair_valid,
    input  logic [1:0][23:0]      pair_sum_real,
    input  logic [1:0][23:0]      pair_sum_imag,
    input  logic [1:0]            pair_counted,
    input  logic [1:0][8:0]       pair_index,
    input  logic [1:0]            pair_last,
    output logic                  fe_update,
    output logic [23:0]           fe_c0_freq,
    output logic [23:0]           fe_c0_time,
    output logic [23:0]           fe_c1_freq,
    output logic [23:0]           fe_c1_time,
    output logic                  eq_valid,
    output logic [15:0]           eq_c0_freq_error,
    output logic [15:0]           eq_c0_time_error,
    output logic [5:0]            eq_c0_level,
    output logic [15:0]           eq_c1_freq_error,
    output logic [15:0]           eq_c1_time_error,
    output logic [5:0]            eq_c1_level,
    output logic                  evaluation
);

    logic [1:0][23:0] freq_word;
    logic [1:0][23:0] time_word;

    assign freq_word[0] = fe_c0_freq;
    assign freq_word[1] = fe_c1_freq;
    assign time_word[0] = fe_c0_time;
    assign time_word[1] = fe_c1_time;

    logic [1:0]       cell_phase_ready;
    logic [1:0]       update_valid;
    logic [1:0]       update_evaluate;
    logic [1:0]       freq_run;
    logic [1:0]       time_run;
    logic [1:0][23:0] next_freq;
    logic [1:0][23:0] next_time;
    logic [1:0][15:0] freq_error;
    logic [1:0][15:0] time_error;
    logic [1:0][5:0]  level;
    logic [1:0]       cell_result;
    logic [1:0]       cell_counted;
    logic             quiet;

    // ================================================================
    // Cells
    // ================================================================

    for (genvar c = 0; c < 2; c++) begin : g_cell
        logic               accepted;
        logic               first;
        logic               upper;
        logic signed [15:0] cosine;
        logic signed [15:0] sine;
        logic               evaluate;
        logic [15:0]        freq_kp;
        logic [15:0]        freq_ki;
        logic [15:0]        time_kp;
        logic [15:0]        time_ki;

        phase_generator u_phase_generator (
            .clock               (clock),
            .reset_n             (reset_n),
            .slot_distance       (slot_distance),
            .slot_first_of_burst (slot_first_of_burst),
            .slot_freq_kp        (slot_freq_kp),
            .slot_freq_ki        (slot_freq_ki),
            .slot_time_kp        (slot_time_kp),
            .slot_time_ki        (slot_time_ki),
            .slot_carrier_offset (slot_carrier_offset),
            .slot_split          (slot_split),
            .slot_spacing        (slot_spacing),
            .freq_word           (freq_word[c]),
            .time_word           (time_word[c]),
            .next_symbol_waiting (next_symbol_waiting),
            .next_symbol_slot    (next_symbol_slot),
            .phase_ready         (cell_phase_ready[c]),
            .symbol_start        (symbol_start),
            .symbol_slot         (symbol_slot),
            .pair_valid          (pair_valid[c]),
            .pair_index          (pair_index[c]),
            .pair_accepted       (accepted),
            .pair_first          (first),
            .pair_upper          (upper),
            .cosine              (cosine),
            .sine                (sine),
            .symbol_evaluate     (evaluate),
            .symbol_freq_kp      (freq_kp),
            .symbol_freq_ki      (freq_ki),
            .symbol_time_kp      (time_kp),
            .symbol_time_ki      (time_ki)
        );

        logic               rotated_valid;
        logic               rotated_first;
        logic               rotated_upper;
        logic               rotated_counted;
        logic               rotated_last;
        logic signed [23:0] rotated_real;
        logic signed [23:0] rotated_imag;

        phase_rotator u_phase_rotator (
            .clock       (clock),
            .reset_n     (reset_n),
            .in_valid    (accepted),
            .in_first    (first),
            .in_upper    (upper),
            .in_counted  (pair_counted[c]),
            .in_last     (pair_last[c]),
            .in_real     (pair_sum_real[c]),
            .in_imag     (pair_sum_imag[c]),
            .cosine      (cosine),
            .sine        (sine),
            .out_valid   (rotated_valid),
            .out_first   (rotated_first),
            .out_upper   (rotated_upper),
            .out_counted (rotated_counted),
            .out_last    (rotated_last),
            .out_real    (rotated_real),
            .out_imag    (rotated_imag)
        );

        logic               result_valid;
        logic signed [39:0] total_real;
        logic signed [39:0] total_imag;
        logic signed [39:0] upper_real;
        logic signed [39:0] upper_imag;
        logic signed [39:0] lower_real;
        logic signed [39:0] lower_imag;
        logic               lower_counted;
        logic               upper_counted;

        loop_accumulator u_loop_accumulator (
            .clock         (clock),
            .reset_n       (reset_n),
            .in_valid      (rotated_valid),
            .in_first      (rotated_first),
            .in_upper      (rotated_upper),
            .in_counted    (rotated_counted),
            .in_last       (rotated_last),
            .in_real       (rotated_real),
            .in_imag       (rotated_imag),
            .result_valid  (result_valid),
            .total_real    (total_real),
            .total_imag    (total_imag),
            .upper_real    (upper_real),
            .upper_imag    (upper_imag),
            .lower_real    (lower_real),
            .lower_imag    (lower_imag),
            .lower_counted (lower_counted),
            .upper_counted (upper_counted)
        );

        assign cell_result[c]  = result_valid;
        assign cell_counted[c] = lower_counted | upper_counted;

        logic        angle_valid;
        logic [1:0]  angle_vector;
        logic [15:0] angle;

        angle_unit u_angle_unit (
            .clock        (clock),
            .reset_n      (reset_n),
            .scan_en      (scan_en),
            .start        (result_valid && !quiet),
            .total_real   (total_real),
            .total_imag   (total_imag),
            .upper_real   (upper_real),
            .upper_imag   (upper_imag),
            .lower_real   (lower_real),
            .lower_imag   (lower_imag),
            .angle_valid  (angle_valid),
            .angle_vector (angle_vector),
            .angle        (angle),
            .level        (level[c])
        );

        loop_filter u_loop_filter (
            .clock           (clock),
            .reset_n         (reset_n),
            .angle_valid     (angle_valid),
            .angle_vector    (angle_vector),
            .angle           (angle),
            .lower_counted   (lower_counted),
            .upper_counted   (upper_counted),
            .evaluate        (evaluate),
            .freq_kp         (freq_kp),
            .freq_ki         (freq_ki),
            .time_kp         (time_kp),
            .time_ki         (time_ki),
            .update_valid    (update_valid[c]),
            .update_evaluate (update_evaluate[c]),
            .freq_run        (freq_run[c]),
            .time_run        (time_run[c]),
            .next_freq       (next_freq[c]),
            .next_time       (next_time[c]),
            .freq_error      (freq_error[c]),
            .time_error      (time_error[c])
        );
    end

    assign phase_ready = &cell_phase_ready;

    // ================================================================
    // Evaluations without a counted pair
    // ================================================================

    // From five lanes on, a symbol in which no pair counted bypasses the
    // angle units and the filters, since its words stay unchanged and its
    // errors and levels are 0. Every symbol that cuts another short is such
    // a symbol. Its first beat can be accepted unseen and then waits at the
    // head for the phase ramp, which the full path has no cycles for.
    logic             outputs_valid;
    logic [1:0][15:0] outputs_freq_error;
    logic [1:0][15:0] outputs_time_error;
    logic [1:0][5:0]  outputs_level;

    if (LANES >= 5) begin : g_quiet
        logic quiet_update;

        assign quiet = cell_result[0] && cell_counted == 2'b00;

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                quiet_update <= 1'b0;
            end else begin
                quiet_update <= quiet;
            end
        end

        assign outputs_valid      = update_valid[0] || quiet_update;
        assign outputs_freq_error = quiet_update ? '0 : freq_error;
        assign outputs_time_error = quiet_update ? '0 : time_error;
        assign outputs_level      = quiet_update ? '0 : level;

    end else begin : g_full

        assign quiet              = 1'b0;
        assign outputs_valid      = update_valid[0];
        assign outputs_freq_error = freq_error;
        assign outputs_time_error = time_error;
        assign outputs_level      = level;

    end

    // ================================================================
    // Port registers
    // ================================================================

    // Both cells take the same tokens in the same cycles, so cell 0
    // times the updates for both.
    loop_outputs u_loop_outputs (
        .clock            (clock),
        .reset_n          (reset_n),
        .update_valid     (outputs_valid),
        .update_evaluate  (update_evaluate[0]),
        .freq_run         (freq_run),
        .time_run         (time_run),
        .next_freq        (next_freq),
        .next_time        (next_time),
        .freq_error       (outputs_freq_error),
        .time_error       (outputs_time_error),
        .level            (outputs_level),
        .fe_update        (fe_update),
        .fe_c0_freq       (fe_c0_freq),
        .fe_c0_time       (fe_c0_time),
        .fe_c1_freq       (fe_c1_freq),
        .fe_c1_time       (fe_c1_time),
        .eq_valid         (eq_valid),
        .eq_c0_freq_error (eq_c0_freq_error),
        .eq_c0_time_error (eq_c0_time_error),
        .eq_c0_level      (eq_c0_level),
        .eq_c1_freq_error (eq_c1_freq_error),
        .eq_c1_time_error (eq_c1_time_error),
        .eq_c1_level      (eq_c1_level),
        .evaluation       (evaluation),
        .evaluation_done  (evaluation_done)
    );

endmodule
