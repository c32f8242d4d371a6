// ----------------------------------------------------------------
// bunburia_ftl.sv : dual-cell Doppler and timing tracking loop
// ----------------------------------------------------------------

module bunburia_ftl #(
    parameter int         LANES       = 2,
    parameter int         SCAN_CHAINS = 20,
    parameter logic [3:0] NODE_ID     = 4'hB
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,

    input  logic [255:0]           pilot_tdata,
    input  logic                   pilot_tvalid,
    output logic                   pilot_tready,
    input  logic                   pilot_tlast,
    input  logic [3:0]             pilot_tuser,

    output logic                   fe_update,
    output logic [23:0]            fe_c0_freq,
    output logic [23:0]            fe_c0_time,
    output logic [23:0]            fe_c1_freq,
    output logic [23:0]            fe_c1_time,

    output logic                   eq_valid,
    output logic [15:0]            eq_c0_freq_error,
    output logic [15:0]            eq_c0_time_error,
    output logic [5:0]             eq_c0_level,
    output logic [15:0]            eq_c1_freq_error,
    output logic [15:0]            eq_c1_time_error,
    output logic [5:0]             eq_c1_level,

    input  logic                   ring_in_valid,
    input  logic                   ring_in_write,
    input  logic                   ring_in_ack,
    input  logic [15:0]            ring_in_addr,
    input  logic [31:0]            ring_in_data,
    output logic                   ring_out_valid,
    output logic                   ring_out_write,
    output logic                   ring_out_ack,
    output logic [15:0]            ring_out_addr,
    output logic [31:0]            ring_out_data,

    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // ---------------------------------------------------------------
    // Nets
    // ---------------------------------------------------------------

    logic                   core_reset_n;
    logic                   core_reset_next_n;
    logic                   ring_reset_n;
    logic                   ring_reset_next_n;
    logic                   crossing_reset_in_n;
    logic                   core_crossing_reset_n;
    logic                   ring_crossing_reset_n;

    logic                   config_valid;
    logic                   config_enable;
    logic [3:0][15:0]       slot_distance;
    logic [3:0]             slot_first_of_burst;
    logic [3:0][15:0]       slot_freq_kp;
    logic [3:0][15:0]       slot_freq_ki;
    logic [3:0][15:0]       slot_time_kp;
    logic [3:0][15:0]       slot_time_ki;
    logic [3:0][9:0]        slot_carrier_offset;
    logic [3:0][9:0]        slot_split;
    logic [3:0][3:0]        slot_spacing;

    logic                   config_write;
    logic [4:0]             config_code;
    logic [31:0]            config_data;
    logic [179:0]           snapshot_source;
    logic [1:0]             bank_active;
    logic                   reference_write;
    logic                   reference_cell;
    logic                   reference_bank;
    logic [7:0]             reference_address;
    logic [31:0]            reference_data;

    logic [1:0]             reference_read;
    logic [1:0]             reference_window;
    logic [1:0][7:0]        reference_read_address;
    logic [1:0][31:0]       reference_read_data;

    logic                   beat_taken;
    logic [8:0]             beat_index;
    logic                   datapath_hold;
    logic                   estimate_valid;
    logic [8:0]             estimate_index;
    logic [1:0][3:0][23:0]  estimate;
    logic                   estimate_pair_valid;
    logic                   estimate_qualified;
    logic                   estimate_last;

    logic                   next_symbol_waiting;
    logic [1:0]             next_symbol_slot;
    logic                   phase_ready;
    logic                   symbol_start;
    logic [1:0]             symbol_slot;
    logic                   evaluation_done;
    logic                   evaluation;
    logic                   malformed;

    logic [1:0]             pair_valid;
    logic [1:0][23:0]       pair_sum_real;
    logic [1:0][23:0]       pair_sum_imag;
    logic [1:0]             pair_counted;
    logic [1:0][8:0]        pair_index;
    logic [1:0]             pair_last;

    logic                   input_idle;
    logic                   history_writing;
    logic                   test_start;
    logic                   test_refuse;
    logic                   test_expect_fail;
    logic                   test_clock;
    logic                   test_busy;
    logic [13:0]            test_command;
    logic [11:0]            test_fail;
    logic [28:0]            test_status;
    logic [16:0]            test_first_fail;

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    reset_synchronizer #(
        .STAGES (3)
    ) u_core_reset (
        .clock        (core_clk),
        .reset_in_n   (core_rst_n),
        .scan_mode    (scan_mode),
        .reset_out_n  (core_reset_n),
        .reset_next_n (core_reset_next_n)
    );

    reset_synchronizer #(
        .STAGES (2)
    ) u_ring_reset (
        .clock        (ring_clk),
        .reset_in_n   (ring_rst_n),
        .scan_mode    (scan_mode),
        .reset_out_n  (ring_reset_n),
        .reset_next_n (ring_reset_next_n)
    );

    // Either pin clears both sides of every crossing
    assign crossing_reset_in_n = core_rst_n & ring_rst_n;

    reset_synchronizer #(
        .STAGES (3)
    ) u_core_crossing_reset (
        .clock        (core_clk),
        .reset_in_n   (crossing_reset_in_n),
        .scan_mode    (scan_mode),
        .reset_out_n  (core_crossing_reset_n),
        .reset_next_n ()
    );

    reset_synchronizer #(
        .STAGES (2)
    ) u_ring_crossing_reset (
        .clock        (ring_clk),
        .reset_in_n   (crossing_reset_in_n),
        .scan_mode    (scan_mode),
        .reset_out_n  (ring_crossing_reset_n),
        .reset_next_n ()
    );

    // ---------------------------------------------------------------
    // Register ring
    // ---------------------------------------------------------------

    ring_node #(
        .NODE_ID (NODE_ID),
        .LANES   (LANES)
    ) u_ring_node (
        .ring_clock            (ring_clk),
        .ring_reset_n          (ring_reset_n),
        .ring_reset_next_n     (ring_reset_next_n),
        .ring_crossing_reset_n (ring_crossing_reset_n),
        .core_clock            (core_clk),
        .core_crossing_reset_n (core_crossing_reset_n),
        .ring_in_valid         (ring_in_valid),
        .ring_in_write         (ring_in_write),
        .ring_in_ack           (ring_in_ack),
        .ring_in_addr          (ring_in_addr),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (ring_out_valid),
        .ring_out_write        (ring_out_write),
        .ring_out_ack          (ring_out_ack),
        .ring_out_addr         (ring_out_addr),
        .ring_out_data         (ring_out_data),
        .config_write          (config_write),
        .config_code           (config_code),
        .config_data           (config_data),
        .core_hold             (test_busy),
        .snapshot_source       (snapshot_source),
        .slot_distance         (slot_distance),
        .slot_first_of_burst   (slot_first_of_burst),
        .slot_freq_kp          (slot_freq_kp),
        .slot_freq_ki          (slot_freq_ki),
        .slot_time_kp          (slot_time_kp),
        .slot_time_ki          (slot_time_ki),
        .slot_carrier_offset   (slot_carrier_offset),
        .slot_split            (slot_split),
        .slot_spacing          (slot_spacing),
        .reference_write       (reference_write),
        .reference_cell        (reference_cell),
        .reference_bank        (reference_bank),
        .reference_address     (reference_address),
        .reference_data        (reference_data)
    );

    // ---------------------------------------------------------------
    // Core registers
    // ---------------------------------------------------------------

    core_registers u_core_registers (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .config_write        (config_write),
        .config_code         (config_code),
        .config_data         (config_data),
        .symbol_start        (symbol_start),
        .evaluation          (evaluation),
        .malformed           (malformed),
        .fe_c0_freq          (fe_c0_freq),
        .fe_c0_time          (fe_c0_time),
        .fe_c1_freq          (fe_c1_freq),
        .fe_c1_time          (fe_c1_time),
        .config_valid        (config_valid),
        .config_enable       (config_enable),
        .slot_distance       (slot_distance),
        .slot_first_of_burst (slot_first_of_burst),
        .slot_freq_kp        (slot_freq_kp),
        .slot_freq_ki        (slot_freq_ki),
        .slot_time_kp        (slot_time_kp),
        .slot_time_ki        (slot_time_ki),
        .slot_carrier_offset (slot_carrier_offset),
        .slot_split          (slot_split),
        .slot_spacing        (slot_spacing),
        .bank_active         (bank_active),
        .snapshot_source     (snapshot_source),
        .datapath_idle       (input_idle & ~history_writing),
        .test_start          (test_start),
        .test_refuse         (test_refuse),
        .test_expect_fail    (test_expect_fail),
        .test_status         (test_status),
        .test_first_fail     (test_first_fail)
    );

    // ---------------------------------------------------------------
    // Memory test
    // ---------------------------------------------------------------

    mbist_controller u_mbist_controller (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .start       (test_start),
        .refuse      (test_refuse),
        .expect_fail (test_expect_fail),
        .test_clock  (test_clock),
        .busy        (test_busy),
        .command     (test_command),
        .fail        (test_fail),
        .status      (test_status),
        .first_fail  (test_first_fail)
    );

    // ---------------------------------------------------------------
    // Reference banks
    // ---------------------------------------------------------------

    for (genvar c = 0; c < 2; c++) begin : g_reference
        reference_store u_reference_store (
            .clock         (core_clk),
            .reset_n       (core_reset_n),
            .scan_en       (scan_en),
            .active_bank   (bank_active[c]),
            .read          (reference_read[c]),
            .read_window   (reference_window[c]),
            .read_address  (reference_read_address[c]),
            .read_data     (reference_read_data[c]),
            .write         (reference_write & (reference_cell == c[0])),
            .write_bank    (reference_bank),
            .write_address (reference_address),
            .write_data    (reference_data),
            .test_clock    (test_clock),
            .test_command  (test_command),
            .test_fail     (test_fail[8 + 2 * c +: 2])
        );
    end

    // ---------------------------------------------------------------
    // Pilot input and estimators
    // ---------------------------------------------------------------

    front_input #(
        .LANES (LANES)
    ) u_front_input (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .reset_next_n        (core_reset_next_n),
        .scan_en             (scan_en),
        .pilot_tdata         (pilot_tdata),
        .pilot_tvalid        (pilot_tvalid),
        .pilot_tready        (pilot_tready),
        .pilot_tlast         (pilot_tlast),
        .pilot_tuser         (pilot_tuser),
        .config_valid        (config_valid),
        .config_enable       (config_enable),
        .slot_distance       (slot_distance),
        .slot_first_of_burst (slot_first_of_burst),
        .slot_freq_kp        (slot_freq_kp),
        .slot_freq_ki        (slot_freq_ki),
        .slot_time_kp        (slot_time_kp),
        .slot_time_ki        (slot_time_ki),
        .slot_carrier_offset (slot_carrier_offset),
        .slot_split          (slot_split),
        .slot_spacing        (slot_spacing),
        .reference_read      (reference_read),
        .reference_window    (reference_window),
        .reference_address   (reference_read_address),
        .reference_data      (reference_read_data),
        .beat_taken          (beat_taken),
        .beat_index          (beat_index),
        .datapath_hold       (datapath_hold),
        .estimate_valid      (estimate_valid),
        .estimate_index      (estimate_index),
        .estimate            (estimate),
        .estimate_pair_valid (estimate_pair_valid),
        .estimate_qualified  (estimate_qualified),
        .estimate_last       (estimate_last),
        .next_symbol_waiting (next_symbol_waiting),
        .next_symbol_slot    (next_symbol_slot),
        .phase_ready         (phase_ready),
        .symbol_start        (symbol_start),
        .symbol_slot         (symbol_slot),
        .evaluation_done     (evaluation_done),
        .malformed           (malformed),
        .history_lost        (test_start),
        .input_idle          (input_idle)
    );

    // ---------------------------------------------------------------
    // History and correlation
    // ---------------------------------------------------------------

    front_correlator #(
        .LANES (LANES)
    ) u_front_correlator (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .beat_taken          (beat_taken),
        .beat_index          (beat_index),
        .datapath_hold       (datapath_hold),
        .estimate_valid      (estimate_valid),
        .estimate_index      (estimate_index),
        .estimate            (estimate),
        .estimate_pair_valid (estimate_pair_valid),
        .estimate_qualified  (estimate_qualified),
        .estimate_last       (estimate_last),
        .pair_valid          (pair_valid),
        .pair_sum_real       (pair_sum_real),
        .pair_sum_imag       (pair_sum_imag),
        .pair_counted        (pair_counted),
        .pair_index          (pair_index),
        .pair_last           (pair_last),
        .history_writing     (history_writing),
        .test_clock          (test_clock),
        .test_command        (test_command),
        .test_fail           (test_fail[7:0])
    );

    // ---------------------------------------------------------------
    // Loop
    // ---------------------------------------------------------------

    loop_engine #(
        .LANES (LANES)
    ) u_loop_engine (
        .clock               (core_clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .config_valid        (config_valid),
        .config_enable       (config_enable),
        .slot_distance       (slot_distance),
        .slot_first_of_burst (slot_first_of_burst),
        .slot_freq_kp        (slot_freq_kp),
        .slot_freq_ki        (slot_freq_ki),
        .slot_time_kp        (slot_time_kp),
        .slot_time_ki        (slot_time_ki),
        .slot_carrier_offset (slot_carrier_offset),
        .slot_split          (slot_split),
        .slot_spacing        (slot_spacing),
        .next_symbol_waiting (next_symbol_waiting),
        .next_symbol_slot    (next_symbol_slot),
        .phase_ready         (phase_ready),
        .symbol_start        (symbol_start),
        .symbol_slot         (symbol_slot),
        .evaluation_done     (evaluation_done),
        .pair_valid          (pair_valid),
        .pair_sum_real       (pair_sum_real),
        .pair_sum_imag       (pair_sum_imag),
        .pair_counted        (pair_counted),
        .pair_index          (pair_index),
        .pair_last           (pair_last),
        .fe_update           (fe_update),
        .fe_c0_freq          (fe_c0_freq),
        .fe_c0_time          (fe_c0_time),
        .fe_c1_freq          (fe_c1_freq),
        .fe_c1_time          (fe_c1_time),
        .eq_valid            (eq_valid),
        .eq_c0_freq_error    (eq_c0_freq_error),
        .eq_c0_time_error    (eq_c0_time_error),
        .eq_c0_level         (eq_c0_level),
        .eq_c1_freq_error    (eq_c1_freq_error),
        .eq_c1_time_error    (eq_c1_time_error),
        .eq_c1_level         (eq_c1_level),
        .evaluation          (evaluation)
    );

    // ---------------------------------------------------------------
    // Checks
    // ---------------------------------------------------------------

    // The issue rule of the lanes is held twice, in pilot_input behind
    // pilot_tready and in product_stream. A beat taken now must find the
    // forecast count of items when its estimate reaches the stream, 5
    // cycles later. At eight lanes nothing is paced. The checks below are
    // off while the reset is unknown, as it is in a four-state run before
    // the synchronizer has filled.
    if (LANES < 8) begin : g_pacing_check
        pacing_copies : assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
            {$past(core_reset_n, 1), $past(core_reset_n, 2), $past(core_reset_n, 3),
             $past(core_reset_n, 4), $past(core_reset_n, 5)} === 5'b11111
            |-> u_front_correlator.u_stream.g_shared.count
                == $past(u_front_input.u_pilot_input.g_paced.forecast, 5))
            else $error("pacing_copies: %0d items in product_stream, %0d forecast by pilot_input",
                        u_front_correlator.u_stream.g_shared.count,
                        $past(u_front_input.u_pilot_input.g_paced.forecast, 5));
    end

    // The history hold lasts while the last words of a symbol are written,
    // from 6 cycles after its last beat is taken. The next first beat waits
    // for evaluation_done and then for the 14 steps of the start phase, so
    // it is taken 18 cycles after the last beat at the earliest and the
    // hold never stops a beat.
    history_hold_idle : assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
        !(u_front_input.u_symbol_control.takeable && (|u_front_correlator.history_hold)))
        else $error("history_hold_idle: the history hold stops a beat at the head");

    // ---------------------------------------------------------------
    // Scan
    // ---------------------------------------------------------------

    // Chains are stitched after placement
    assign scan_out = '0;

endmodule
