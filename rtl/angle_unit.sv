// ----------------------------------------------------------------
// angle_unit.sv : angles of the three accumulated vectors
// ----------------------------------------------------------------

module angle_unit (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic signed [39:0] total_real,
    input  logic signed [39:0] total_imag,
    input  logic signed [39:0] upper_real,
    input  logic signed [39:0] upper_imag,
    input  logic signed [39:0] lower_real,
    input  logic signed [39:0] lower_imag,
    output logic               angle_valid,
    output logic [1:0]         angle_vector,
    output logic [15:0]        angle,
    output logic [5:0]         level
);

    localparam int ROTATIONS = 14;
    localparam int STAGES    = ROTATIONS + 4;

    localparam logic [1:0] VECTOR_TOTAL = 2'd0;
    localparam logic [1:0] VECTOR_UPPER = 2'd1;
    localparam logic [1:0] VECTOR_LOWER = 2'd2;

    // Micro-rotation angles in units of 2^-20 turn
    localparam logic [ROTATIONS-1:0][20:0] ARCTANGENT = {
        21'd20,
        21'd41,
        21'd81,
        21'd163,
        21'd326,
        21'd652,
        21'd1304,
        21'd2607,
        21'd5213,
        21'd10417,
        21'd20753,
        21'd40884,
        21'd77376,
        21'd131072
    };

    // ================================================================
    // Valid chain and clock gate
    // ================================================================

    logic [1:0]        issue_pending;
    logic [STAGES-1:0] stage_valid;
    logic              gated_clock;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            issue_pending <= '0;
            stage_valid   <= '0;
        end else begin
            issue_pending <= {issue_pending[0], start};
            stage_valid   <= {stage_valid[STAGES-2:0], start | (|issue_pending)};
        end
    end

    // The pipeline runs about twenty cycles per symbol, so its registers
    // are clocked only while a vector is in flight.
    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (start | (|issue_pending) | (|stage_valid[STAGES-2:0])),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
    );

    assign angle_valid = stage_valid[STAGES-1];

    // ================================================================
    // Issue and magnitude
    // ================================================================

    logic signed [39:0] issue_x;
    logic signed [39:0] issue_y;
    logic [1:0]         issue_vector;
    logic [39:0]        magnitude_x;
    logic [39:0]        magnitude_y;

    // D+S and D-S are twice the upper and lower sums, and doubling a
    // vector leaves its normalised form and so its angle unchanged.
    always_comb begin
        if (issue_pending[1]) begin
            issue_x      = lower_real;
            issue_y      = lower_imag;
            issue_vector = VECTOR_LOWER;
        end else if (issue_pending[0]) begin
            issue_x      = upper_real;
            issue_y      = upper_imag;
            issue_vector = VECTOR_UPPER;
        end else begin
            issue_x      = total_real;
            issue_y      = total_imag;
            issue_vector = VECTOR_TOTAL;
        end
        magnitude_x = issue_x[39] ? 40'(-issue_x) : 40'(issue_x);
        magnitude_y = issue_y[39] ? 40'(-issue_y) : 40'(issue_y);
    end

    logic signed [39:0] span_x;
    logic signed [39:0] span_y;
    logic [39:0]        span_bits;
    logic [1:0]         span_vector;

    always_ff @(posedge gated_clock) begin
        span_x      <= issue_x;
        span_y      <= issue_y;
        span_bits   <= magnitude_x | magnitude_y;
        span_vector <= issue_vector;
    end

    // ================================================================
    // Normalise to 20 bits
    // ================================================================

    function automatic logic [5:0] bit_length(input logic [39:0] value);
        logic [5:0] length;
        length = '0;
        for (int i = 0; i < 40; i++) begin
            if (value[i]) begin
                length = 6'(i + 1);
            end
        end
        return length;
    endfunction

    logic [5:0]         length;
    logic signed [20:0] scaled_x;
    logic signed [20:0] scaled_y;

    // Shifting x * 2^20 right by the bit length covers both the left
    // shift of short vectors and the floor shift of long ones.
    always_comb begin
        length   = bit_length(span_bits);
        scaled_x = 21'($signed({span_x, 20'd0}) >>> length);
        scaled_y = 21'($signed({span_y, 20'd0}) >>> length);
    end

    logic signed [20:0] normal_x;
    logic signed [20:0] normal_y;
    logic               normal_zero;
    logic [1:0]         normal_vector;

    always_ff @(posedge gated_clock) begin
        normal_x      <= scaled_x;
        normal_y      <= scaled_y;
        normal_zero   <= (length == 6'd0);
        normal_vector <= span_vector;
        if (stage_valid[0] && span_vector == VECTOR_TOTAL) begin
            level <= length;
        end
    end

    // ================================================================
    // Fold into the right half plane
    // ================================================================

    logic signed [23:0]   rotate_x [ROTATIONS+1];
    logic signed [23:0]   rotate_y [ROTATIONS+1];
    logic [ROTATIONS-1:0] rotate_direction [ROTATIONS+1];
    logic signed [20:0]   rotate_partial [ROTATIONS+1];
    logic                 rotate_base [ROTATIONS+1];
    logic                 rotate_zero [ROTATIONS+1];
    logic [1:0]           rotate_vector [ROTATIONS+1];

    always_ff @(posedge gated_clock) begin
        if (normal_x[20]) begin
            rotate_x[0] <= -24'(normal_x);
            rotate_y[0] <= -24'(normal_y);
        end else begin
            rotate_x[0] <= 24'(normal_x);
            rotate_y[0] <= 24'(normal_y);
        end
        rotate_direction[0] <= '0;
        rotate_base[0]      <= normal_x[20];
        rotate_zero[0]      <= normal_zero;
        rotate_vector[0]    <= normal_vector;
    end

    // ================================================================
    // Micro-rotations, one per cycle
    // ================================================================

    // Sum of plus or minus the angles of a group of micro-rotations
    function automatic logic signed [20:0] group_angle(input int first,
                                                       input int count,
                                                       input logic [3:0] direction);
        logic signed [20:0] sum;
        sum = '0;
        for (int j = 0; j < count; j++) begin
            if (direction[j]) begin
                sum = sum + $signed(ARCTANGENT[first+j]);
            end else begin
                sum = sum - $signed(ARCTANGENT[first+j]);
            end
        end
        return sum;
    endfunction

    // The angle is summed from the directions in groups of four, three
    // and three, so the chain needs three adders instead of fourteen.
    for (genvar i = 0; i < ROTATIONS; i++) begin : g_rotation
        logic signed [23:0]   step_x;
        logic signed [23:0]   step_y;
        logic [ROTATIONS-1:0] direction;

        assign step_x = rotate_x[i] >>> i;
        assign step_y = rotate_y[i] >>> i;

        always_comb begin
            direction    = rotate_direction[i];
            direction[i] = !rotate_y[i][23];
        end

        always_ff @(posedge gated_clock) begin
            if (rotate_y[i][23]) begin
                rotate_x[i+1] <= rotate_x[i] - step_y;
                rotate_y[i+1] <= rotate_y[i] + step_x;
            end else begin
                rotate_x[i+1] <= rotate_x[i] + step_y;
                rotate_y[i+1] <= rotate_y[i] - step_x;
            end
            rotate_direction[i+1] <= direction;
            rotate_base[i+1]      <= rotate_base[i];
            rotate_zero[i+1]      <= rotate_zero[i];
            rotate_vector[i+1]    <= rotate_vector[i];
        end

        if (i == 3) begin : g_first_group
            always_ff @(posedge gated_clock) begin
                rotate_partial[i+1] <= group_angle(0, 4, direction[3:0]);
            end
        end else if (i == 7) begin : g_second_group
            always_ff @(posedge gated_clock) begin
                rotate_partial[i+1] <= rotate_partial[i] + group_angle(4, 4, direction[7:4]);
            end
        end else if (i == 10) begin : g_third_group
            always_ff @(posedge gated_clock) begin
                rotate_partial[i+1] <= rotate_partial[i] + group_angle(8, 3, {1'b0, direction[10:8]});
            end
        end else if (i > 3) begin : g_carry
            always_ff @(posedge gated_clock) begin
                rotate_partial[i+1] <= rotate_partial[i];
            end
        end
    end

    // ================================================================
    // Round to 16 bits
    // ================================================================

    logic signed [20:0] final_angle;
    logic [15:0]        rounded;

    assign final_angle = rotate_partial[ROTATIONS]
                       + group_angle(11, 3, {1'b0, rotate_direction[ROTATIONS][13:11]});
    assign rounded     = 16'((final_angle + 21'sd8) >>> 4);

    always_ff @(posedge gated_clock) begin
        if (rotate_zero[ROTATIONS]) begin
            angle <= '0;
        end else begin
            angle <= {rounded[15] ^ rotate_base[ROTATIONS], rounded[14:0]};
        end
        angle_vector <= rotate_vector[ROTATIONS];
    end

endmodule
