// ----------------------------------------------------------------
// symbol_control.sv : symbol framing, start hold and reference reads
// ----------------------------------------------------------------

module symbol_control (
    input  logic                  clock,
    input  logic                  reset_n,

    input  logic                  head_valid,
    input  logic                  head_first,
    input  logic                  head_last,
    input  logic                  head_absent,
    input  logic [1:0]            head_slot,
    input  logic                  peek_first,
    input  logic [1:0]            peek_slot,
    input  logic                  intake_open,
    output logic                  pop,
    output logic                  start_accept,

    input  logic [3:0]            slot_first_of_burst,

    output logic                  next_symbol_waiting,
    output logic [1:0]            next_symbol_slot,
    input  logic                  phase_ready,
    output logic                  symbol_start,
    output logic [1:0]            symbol_slot,
    input  logic                  evaluation_done,
    output logic                  malformed,
    input  logic                  history_lost,
    output logic                  framing_idle,

    output logic [1:0]            reference_read,
    output logic [1:0]            reference_window,
    output logic [1:0][7:0]       reference_address,
    input  logic [1:0][31:0]      reference_data,

    output logic                  beat_taken,
    output logic                  beat_takeable,
    output logic [8:0]            beat_index,
    input  logic                  datapath_hold,

    output logic [1:0][1:0][1:0]  reference_symbol,
    output logic signed [1:0]     weight_real,
    output logic signed [1:0]     weight_imag,

    output logic [3:0]            stage_valid,
    output logic                  estimate_valid,
    output logic [8:0]            estimate_index,
    output logic                  estimate_pair_valid,
    output logic                  estimate_qualified,
    output logic                  estimate_last
);

    localparam logic [9:0] BEAT_LIMIT = 10'd512;

    // ================================================================
    // Head decision
    // ================================================================

    logic       in_symbol;
    logic [9:0] beat_count;
    logic       started;
    logic       primed;
    logic       stray_run;
    logic       outstanding;
    logic [9:0] previous_count;
    logic       first_of_burst;
    logic [1:0] slot;

    logic       overflow;
    logic       takeable;
    logic       discard;
    logic       take;
    logic       complete;

    assign overflow = (beat_count == BEAT_LIMIT);
    assign takeable = head_valid && (head_first ? primed : (in_symbol && !overflow));
    assign discard  = head_valid && !head_first && (!in_symbol || overflow);
    assign take     = takeable && !datapath_hold;
    assign pop      = take || discard;
    assign complete = take && head_last;

    assign beat_taken    = take;
    assign beat_takeable = takeable;
    assign beat_index = head_first ? 9'd0 : beat_count[8:0];

    // ================================================================
    // Symbol start
    // ================================================================

    // A first beat waits either at the head or, when the buffer is empty at a
    // symbol boundary, still unaccepted on the pins. In the second case the
    // start also opens tready, so the beat is accepted in the next cycle.
    logic head_mode;
    logic candidate;

    assign head_mode = head_valid && head_first && !started;
    assign candidate = head_mode || (!head_valid && peek_first && !started);

    assign next_symbol_waiting = candidate && !outstanding;
    assign next_symbol_slot    = head_mode ? head_slot : peek_slot;
    assign symbol_start        = next_symbol_waiting && phase_ready && (head_mode || intake_open);
    assign symbol_slot         = next_symbol_slot;
    assign start_accept        = (symbol_start && !head_mode) || (started && !head_valid);

    always_ff @(posedge clock) begin
        if (symbol_start) begin
            slot           <= symbol_slot;
            first_of_burst <= slot_first_of_burst[symbol_slot];
        end
    end

    // ================================================================
    // Framing registers
    // ================================================================

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            in_symbol      <= 1'b0;
            beat_count     <= 10'd0;
            started        <= 1'b0;
            primed         <= 1'b0;
            stray_run      <= 1'b0;
            previous_count <= 10'd0;
            malformed      <= 1'b0;
        end else begin
            malformed <= 1'b0;

            // Start, and a symbol cut short by it
            if (symbol_start) begin
                started   <= 1'b1;
                stray_run <= 1'b0;
                if (in_symbol) begin
                    in_symbol      <= 1'b0;
                    previous_count <= 10'd0;
                    malformed      <= 1'b1;
                end
            end

            if (started) begin
                primed <= 1'b1;
            end

            // The memory test overwrote the history
            if (history_lost) begin
                previous_count <= 10'd0;
            end

            // Beat into the datapath
            if (take) begin
                in_symbol <= !head_last;
                if (head_first) begin
                    started    <= 1'b0;
                    primed     <= 1'b0;
                    beat_count <= 10'd1;
                end else begin
                    beat_count <= beat_count + 10'd1;
                end
                if (head_last) begin
                    previous_count <= {1'b0, beat_index} + 10'd1;
                end
            end

            // Discarded beat
            if (discard) begin
                if (in_symbol) begin
                    if (head_last) begin
                        in_symbol      <= 1'b0;
                        previous_count <= 10'd0;
                        malformed      <= 1'b1;
                    end
                end else begin
                    stray_run <= 1'b1;
                    if (!stray_run) begin
                        malformed <= 1'b1;
                    end
                end
            end
        end
    end

    assign framing_idle = !in_symbol && !started && !outstanding;

    // Evaluations in flight
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            outstanding <= 1'b0;
        end else if (complete) begin
            outstanding <= 1'b1;
        end else if (evaluation_done) begin
            outstanding <= 1'b0;
        end
    end

    // ================================================================
    // Reference reads
    // ================================================================

    // A word holds the references of eight beats and is needed at the copy
    // stage, one cycle after the take. Word 0 is read in the cycle after
    // symbol_start, when the bank swap has become visible, and the first
    // beat waits until it is primed. Every later word is read with the last
    // beat of the word before, so it lands just behind that beat.
    logic       read_first;
    logic       read_window_next;
    logic       read_next;
    logic [5:0] read_word;

    assign read_first       = started && !primed;
    assign read_window_next = takeable && (beat_index[2:0] == 3'd7) && !head_last && (beat_index[8:3] != 6'd63);
    assign read_next        = read_window_next && !datapath_hold;
    assign read_word        = read_first ? 6'd0 : (beat_index[8:3] + 6'd1);

    // The read window leaves out the history hold, which comes from both
    // macro rows and arrives late. It enables the reference macros' clock
    // gates. The hold never stops a takeable beat (history_hold_idle), so
    // the window is the read itself in every reachable cycle.
    assign reference_read       = {2{read_first || read_next}};
    assign reference_window     = {2{read_first || read_window_next}};
    assign reference_address[0] = {slot, read_word};
    assign reference_address[1] = {slot, read_word};

    // ================================================================
    // Control pipeline
    // ================================================================

    // Copy, sums, numerators, weight and round stages
    logic [3:0][8:0]   stage_index;
    logic [1:0]        stage_present;
    logic [1:0]        stage_pair_valid;
    logic [3:0]        stage_qualified;
    logic [3:0]        stage_last;
    logic              present;
    logic              qualified;
    logic              singular;

    assign present   = !(head_last && head_absent);
    assign qualified = ({1'b0, beat_index} < previous_count) && !first_of_burst;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage_valid    <= 4'd0;
            estimate_valid <= 1'b0;
        end else begin
            stage_valid    <= {stage_valid[2:0], take};
            estimate_valid <= stage_valid[3];
        end
    end

    always_ff @(posedge clock) begin
        stage_index         <= {stage_index[2:0], beat_index};
        stage_present       <= {stage_present[0], present};
        stage_pair_valid    <= {stage_pair_valid[0], stage_present[1] && !singular};
        stage_qualified     <= {stage_qualified[2:0], qualified};
        stage_last          <= {stage_last[2:0], complete};
        estimate_index      <= stage_index[3];
        estimate_pair_valid <= stage_pair_valid[1];
        estimate_qualified  <= stage_qualified[3];
        estimate_last       <= stage_last[3];
    end

    // ================================================================
    // References and weight
    // ================================================================

    // Codes at the copy stage: bit 0 set means I = -1, bit 1 set means Q = -1
    logic [1:0][1:0][1:0] symbol_code;

    for (genvar c = 0; c < 2; c++) begin : g_cell
        logic [3:0] nibble;

        assign nibble                 = reference_data[c][4 * stage_index[0][2:0] +: 4];
        assign reference_symbol[c][0] = nibble[1:0];
        assign reference_symbol[c][1] = nibble[3:2];
    end

    always_ff @(posedge clock) begin
        symbol_code <= reference_symbol;
    end

    function automatic logic signed [3:0] unit(input logic negative);
        return negative ? -4'sd1 : 4'sd1;
    endfunction

    // det = r00 r11 - r10 r01 with components in {0, +-2, +-4}
    logic signed [3:0] r00_real;
    logic signed [3:0] r00_imag;
    logic signed [3:0] r01_real;
    logic signed [3:0] r01_imag;
    logic signed [3:0] r10_real;
    logic signed [3:0] r10_imag;
    logic signed [3:0] r11_real;
    logic signed [3:0] r11_imag;
    logic signed [3:0] determinant_real;
    logic signed [3:0] determinant_imag;

    assign r00_real = unit(symbol_code[0][0][0]);
    assign r00_imag = unit(symbol_code[0][0][1]);
    assign r01_real = unit(symbol_code[0][1][0]);
    assign r01_imag = unit(symbol_code[0][1][1]);
    assign r10_real = unit(symbol_code[1][0][0]);
    assign r10_imag = unit(symbol_code[1][0][1]);
    assign r11_real = unit(symbol_code[1][1][0]);
    assign r11_imag = unit(symbol_code[1][1][1]);

    assign determinant_real = r00_real * r11_real - r00_imag * r11_imag - r10_real * r01_real + r10_imag * r01_imag;
    assign determinant_imag = r00_real * r11_imag + r00_imag * r11_real - r10_real * r01_imag - r10_imag * r01_real;
    assign singular = (determinant_real == 4'sd0) && (determinant_imag == 4'sd0);

    // w = conj(det) / 4 or conj(det) / 2 is the pair of signs of det. A pair
    // that is not valid gets w = 0, so its estimate comes out as zero.
    logic keep;

    assign keep = stage_valid[1] && stage_present[1] && !singular;

    always_comb begin
        weight_real = 2'sd0;
        weight_imag = 2'sd0;
        if (keep) begin
            weight_real = (determinant_real > 4'sd0) ? 2'sd1 : ((determinant_real < 4'sd0) ? -2'sd1 : 2'sd0);
            weight_imag = (determinant_imag > 4'sd0) ? -2'sd1 : ((determinant_imag < 4'sd0) ? 2'sd1 : 2'sd0);
        end
    end

endmodule
