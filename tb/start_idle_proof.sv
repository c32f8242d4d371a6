// ----------------------------------------------------------------
// start_idle_proof.sv : no memory test start meets a buffered beat
// ----------------------------------------------------------------

// The front input and the core registers stand alone. The loop engine,
// the history store, the phase generator and the ring are cut away, so
// their signals are free inputs. Three things are assumed: resets of two
// edges or more, a pilot source that holds an offered beat, and the spacing
// of configuration writes that the ring's handshake gives.
module start_idle_proof #(
    parameter int LANES       = 2,
    parameter int WRITE_SPACE = 3
) (
    input  logic                  clock,
    input  logic                  reset_next_n,
    input  logic                  scan_en,

    input  logic [255:0]          pilot_tdata,
    input  logic                  pilot_tvalid,
    input  logic                  pilot_tlast,
    input  logic [3:0]            pilot_tuser,

    input  logic                  config_write,
    input  logic [4:0]            config_code,
    input  logic [31:0]           config_data,

    input  logic [1:0][31:0]      reference_data,
    input  logic                  datapath_hold,
    input  logic                  phase_ready,
    input  logic                  evaluation_done,
    input  logic                  evaluation,
    input  logic                  history_lost,
    input  logic                  history_writing,
    input  logic [28:0]           test_status,
    input  logic [16:0]           test_first_fail
);
    // Logic reset one cycle behind reset_next_n, as the synchronizer gives it
    logic reset_n = 1'b0;
    always_ff @(posedge clock) reset_n <= reset_next_n;

    // Every reset is held far longer than two edges (59 cycles at the
    // least). A one-cycle pulse on reset_next_n is excluded, because the
    // port flops would open tready from the copy that the reset clears.
    logic reset_earlier = 1'b1;
    always_ff @(posedge clock) reset_earlier <= reset_n;

    always_comb begin
        reset_length : assume (!(reset_next_n && !reset_n && reset_earlier));
    end

    logic               pilot_tready;
    logic               config_valid;
    logic               config_enable;
    logic [3:0][15:0]   slot_distance;
    logic [3:0]         slot_first_of_burst;
    logic [3:0][15:0]   slot_freq_kp;
    logic [3:0][15:0]   slot_freq_ki;
    logic [3:0][15:0]   slot_time_kp;
    logic [3:0][15:0]   slot_time_ki;
    logic [3:0][9:0]    slot_carrier_offset;
    logic [3:0][9:0]    slot_split;
    logic [3:0][3:0]    slot_spacing;
    logic               symbol_start;
    logic               malformed;
    logic               input_idle;
    logic               test_start;

    // ================================================================
    // Units under proof
    // ================================================================

    front_input #(
        .LANES (LANES)
    ) u_front_input (
        .clock               (clock),
        .reset_n             (reset_n),
        .reset_next_n        (reset_next_n),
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
        .reference_read      (),
        .reference_window    (),
        .reference_address   (),
        .reference_data      (reference_data),
        .beat_taken          (),
        .beat_index          (),
        .datapath_hold       (datapath_hold),
        .estimate_valid      (),
        .estimate_index      (),
        .estimate            (),
        .estimate_pair_valid (),
        .estimate_qualified  (),
        .estimate_last       (),
        .next_symbol_waiting (),
        .next_symbol_slot    (),
        .phase_ready         (phase_ready),
        .symbol_start        (symbol_start),
        .symbol_slot         (),
        .evaluation_done     (evaluation_done),
        .malformed           (malformed),
        .history_lost        (history_lost),
        .input_idle          (input_idle)
    );

    core_registers u_core_registers (
        .clock               (clock),
        .reset_n             (reset_n),
        .config_write        (config_write),
        .config_code         (config_code),
        .config_data         (config_data),
        .symbol_start        (symbol_start),
        .evaluation          (evaluation),
        .malformed           (malformed),
        .fe_c0_freq          (24'd0),
        .fe_c0_time          (24'd0),
        .fe_c1_freq          (24'd0),
        .fe_c1_time          (24'd0),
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
        .bank_active         (),
        .snapshot_source     (),
        .datapath_idle       (input_idle & ~history_writing),
        .test_start          (test_start),
        .test_refuse         (),
        .test_expect_fail    (),
        .test_status         (test_status),
        .test_first_fail     (test_first_fail)
    );

    // ================================================================
    // Pilot source
    // ================================================================

    // A beat that was offered and not taken stays on the pins unchanged.
    // The data bits reach no signal of the property and are left free.
    logic       offered = 1'b0;
    logic       offered_last;
    logic [3:0] offered_user;

    always_ff @(posedge clock) begin
        offered      <= pilot_tvalid && !pilot_tready;
        offered_last <= pilot_tlast;
        offered_user <= pilot_tuser;
    end

    always_comb begin
        if (offered) begin
            pilot_hold : assume (pilot_tvalid && pilot_tlast == offered_last && pilot_tuser == offered_user);
        end
    end

    // ================================================================
    // Write spacing
    // ================================================================

    // A write is followed by no other for WRITE_SPACE - 1 cycles. The
    // crossing keeps writes four cycles apart (start_idle_channel), and two
    // apart let a beat accepted under the old ENABLE meet the test request.
    logic [WRITE_SPACE-2:0] recent_write = '0;

    always_ff @(posedge clock) begin
        recent_write <= {recent_write, config_write};
    end

    always_comb begin
        write_spacing : assume (!(config_write && |recent_write));
    end

    // ================================================================
    // Property
    // ================================================================

    // The START decision as the survivor sees it, without the skid buffer term
    logic start_without_head;

    assign start_without_head = u_core_registers.test_request
                              && !config_enable
                              && u_front_input.framing_idle
                              && !history_writing;

    // start_decision_head holds by the skid buffer term itself. It is kept
    // for a copy of front_input.sv without that term, where it is the
    // question that the survivor asks.
    always_ff @(posedge clock) begin
        if (reset_n) begin
            start_idle_head : assert (!(start_without_head && u_front_input.head_valid));
            start_decision_head : assert (!(test_start && u_front_input.head_valid));
            start_reached : cover (test_start);
            head_after_enable : cover (u_front_input.head_valid && !config_enable);
        end
    end
endmodule

// Boxes for the estimators and the clock gate cell
(* blackbox *)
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
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);
endmodule
