// ----------------------------------------------------------------
// front_correlator.sv : history, correlator lanes and antenna sums
// ----------------------------------------------------------------

module front_correlator #(
    parameter int LANES = 8
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  scan_en,
    input  logic                  beat_taken,
    input  logic [8:0]            beat_index,
    output logic                  datapath_hold,
    input  logic                  estimate_valid,
    input  logic [8:0]            estimate_index,
    input  logic [1:0][3:0][23:0] estimate,
    input  logic                  estimate_pair_valid,
    input  logic                  estimate_qualified,
    input  logic                  estimate_last,
    output logic [1:0]            pair_valid,
    output logic [1:0][23:0]      pair_sum_real,
    output logic [1:0][23:0]      pair_sum_imag,
    output logic [1:0]            pair_counted,
    output logic [1:0][8:0]       pair_index,
    output logic [1:0]            pair_last,
    output logic                  history_writing,

    input  logic                  test_clock,
    input  logic [13:0]           test_command,
    output logic [7:0]            test_fail
);

    // ================================================================
    // History stores
    // ================================================================

    logic [1:0][3:0][24:0] previous;
    logic [1:0][3:0]       history_hold;
    logic [1:0][3:0]       store_writing;

    for (genvar c = 0; c < 2; c++) begin : g_cell
        for (genvar a = 0; a < 4; a++) begin : g_antenna
            history_store u_history (
                .clock               (clock),
                .reset_n             (reset_n),
                .scan_en             (scan_en),
                .beat_taken          (beat_taken),
                .beat_index          (beat_index),
                .estimate_valid      (estimate_valid),
                .estimate_index      (estimate_index),
                .estimate_last       (estimate_last),
                .estimate_pair_valid (estimate_pair_valid),
                .estimate            (estimate[c][a]),
                .previous            (previous[c][a]),
                .hold                (history_hold[c][a]),
                .writing             (store_writing[c][a]),
                .test_clock          (test_clock),
                .test_command        (test_command),
                .test_fail           (test_fail[4 * c + a])
            );
        end
    end

    assign history_writing = |store_writing;

    // ================================================================
    // Product stream and lanes
    // ================================================================

    logic                   stream_hold;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][23:0] lane_current;
    logic [LANES-1:0][23:0] lane_previous;
    logic [LANES-1:0][23:0] lane_real;
    logic [LANES-1:0][23:0] lane_imag;

    logic                   slice_valid;
    logic                   slice_first;
    logic                   products_valid;
    logic [1:0][3:0][23:0]  products_real;
    logic [1:0][3:0][23:0]  products_imag;
    logic [1:0]             products_counted;
    logic [8:0]             products_index;
    logic                   products_last;

    product_stream #(
        .LANES (LANES)
    ) u_stream (
        .clock               (clock),
        .reset_n             (reset_n),
        .beat_taken          (beat_taken),
        .estimate_valid      (estimate_valid),
        .estimate_index      (estimate_index),
        .estimate_last       (estimate_last),
        .estimate_pair_valid (estimate_pair_valid),
        .estimate_qualified  (estimate_qualified),
        .estimate            (estimate),
        .previous            (previous),
        .hold                (stream_hold),
        .lane_valid          (lane_valid),
        .lane_current        (lane_current),
        .lane_previous       (lane_previous),
        .lane_real           (lane_real),
        .lane_imag           (lane_imag),
        .slice_valid         (slice_valid),
        .slice_first         (slice_first),
        .products_valid      (products_valid),
        .products_real       (products_real),
        .products_imag       (products_imag),
        .products_counted    (products_counted),
        .products_index      (products_index),
        .products_last       (products_last)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        corr_lane u_lane (
            .clock         (clock),
            .reset_n       (reset_n),
            .operand_valid (lane_valid[l]),
            .current       (lane_current[l]),
            .previous      (lane_previous[l]),
            .product_real  (lane_real[l]),
            .product_imag  (lane_imag[l])
        );
    end

    assign datapath_hold = stream_hold || (|history_hold);

    // ================================================================
    // Antenna sums
    // ================================================================

    for (genvar c = 0; c < 2; c++) begin : g_sum
        antenna_sum #(
            .SERIAL          (LANES == 2)
        ) u_sum (
            .clock           (clock),
            .reset_n         (reset_n),
            .slice_valid     (slice_valid),
            .slice_first     (slice_first),
            .product_valid   (products_valid),
            .product_real    (products_real[c]),
            .product_imag    (products_imag[c]),
            .product_counted (products_counted[c]),
            .product_index   (products_index),
            .product_last    (products_last),
            .pair_valid      (pair_valid[c]),
            .pair_sum_real   (pair_sum_real[c]),
            .pair_sum_imag   (pair_sum_imag[c]),
            .pair_counted    (pair_counted[c]),
            .pair_index      (pair_index[c]),
            .pair_last       (pair_last[c])
        );
    end

endmodule
