// ----------------------------------------------------------------
// front_input.sv : pilot input, symbol control and joint estimators
// ----------------------------------------------------------------

module front_input #(
    parameter int LANES = 8
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  reset_next_n,
    input  logic                  scan_en,

    // Pilot stream
    input  logic [255:0]          pilot_tdata,
    input  logic                  pilot_tvalid,
    output logic                  pilot_tready,
    input  logic                  pilot_tlast,
    input  logic [3:0]            pilot_tuser,

    // Configuration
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

    // Reference reads
    output logic [1:0]            reference_read,
    output logic [1:0]            reference_window,
    output logic [1:0][7:0]       reference_address,
    input  logic [1:0][31:0]      reference_data,

    // Estimates
    output logic                  beat_taken,
    output logic [8:0]            beat_index,
    input  logic                  datapath_hold,
    output logic                  estimate_valid,
    output logic [8:0]            estimate_index,
    output logic [1:0][3:0][23:0] estimate,
    output logic                  estimate_pair_valid,
    output logic                  estimate_qualified,
    output logic                  estimate_last,

    // Symbol start
    output logic                  next_symbol_waiting,
    output logic [1:0]            next_symbol_slot,
    input  logic                  phase_ready,
    output logic                  symbol_start,
    output logic [1:0]            symbol_slot,
    input  logic                  evaluation_done,
    output logic                  malformed,

    // Memory test
    input  logic                  history_lost,
    output logic                  input_idle
);

    logic                 head_valid;
    logic                 head_first;
    logic                 head_last;
    logic                 head_absent;
    logic [1:0]           head_slot;
    logic                 peek_first;
    logic [1:0]           peek_slot;
    logic                 intake_open;
    logic                 pop;
    logic                 start_accept;
    logic [3:0][63:0]     antenna_data;
    logic                 beat_takeable;
    logic [3:0]           stage_valid;
    logic [1:0][1:0][1:0] reference_symbol;
    logic signed [1:0]    weight_real;
    logic signed [1:0]    weight_imag;
    logic                 framing_idle;

    // ================================================================
    // Input and framing
    // ================================================================

    pilot_input #(
        .LANES (LANES)
    ) u_pilot_input (
        .clock         (clock),
        .reset_n       (reset_n),
        .reset_next_n  (reset_next_n),
        .scan_en       (scan_en),
        .pilot_tdata   (pilot_tdata),
        .pilot_tvalid  (pilot_tvalid),
        .pilot_tready  (pilot_tready),
        .pilot_tlast   (pilot_tlast),
        .pilot_tuser   (pilot_tuser),
        .config_valid  (config_valid),
        .config_enable (config_enable),
        .head_valid    (head_valid),
        .head_first    (head_first),
        .head_last     (head_last),
        .head_absent   (head_absent),
        .head_slot     (head_slot),
        .peek_first    (peek_first),
        .peek_slot     (peek_slot),
        .intake_open   (intake_open),
        .pop           (pop),
        .take          (beat_taken),
        .takeable      (beat_takeable),
        .start_accept  (start_accept),
        .antenna_data  (antenna_data)
    );

    symbol_control u_symbol_control (
        .clock               (clock),
        .reset_n             (reset_n),
        .head_valid          (head_valid),
        .head_first          (head_first),
        .head_last           (head_last),
        .head_absent         (head_absent),
        .head_slot           (head_slot),
        .peek_first          (peek_first),
        .peek_slot           (peek_slot),
        .intake_open         (intake_open),
        .pop                 (pop),
        .start_accept        (start_accept),
        .slot_first_of_burst (slot_first_of_burst),
        .next_symbol_waiting (next_symbol_waiting),
        .next_symbol_slot    (next_symbol_slot),
        .phase_ready         (phase_ready),
        .symbol_start        (symbol_start),
        .symbol_slot         (symbol_slot),
        .evaluation_done     (evaluation_done),
        .malformed           (malformed),
        .history_lost        (history_lost),
        .framing_idle        (framing_idle),
        .reference_read      (reference_read),
        .reference_window    (reference_window),
        .reference_address   (reference_address),
        .reference_data      (reference_data),
        .beat_taken          (beat_taken),
        .beat_takeable       (beat_takeable),
        .beat_index          (beat_index),
        .datapath_hold       (datapath_hold),
        .reference_symbol    (reference_symbol),
        .weight_real         (weight_real),
        .weight_imag         (weight_imag),
        .stage_valid         (stage_valid),
        .estimate_valid      (estimate_valid),
        .estimate_index      (estimate_index),
        .estimate_pair_valid (estimate_pair_valid),
        .estimate_qualified  (estimate_qualified),
        .estimate_last       (estimate_last)
    );

    // No symbol, beat or evaluation between the pins and the loop
    assign input_idle = framing_idle && !head_valid;

    // ================================================================
    // Estimators
    // ================================================================

    for (genvar a = 0; a < 4; a++) begin : g_antenna
        logic [1:0][23:0] antenna_estimate;

        joint_estimator u_joint_estimator (
            .clock            (clock),
            .scan_en          (scan_en),
            .stage_valid      (stage_valid),
            .pair_data        (antenna_data[a]),
            .reference_symbol (reference_symbol),
            .weight_real      (weight_real),
            .weight_imag      (weight_imag),
            .estimate         (antenna_estimate)
        );

        assign estimate[0][a] = antenna_estimate[0];
        assign estimate[1][a] = antenna_estimate[1];
    end

endmodule
