// ----------------------------------------------------------------
// phase_generator.sv : start, slope and phase ramp of one cell
// ----------------------------------------------------------------

module phase_generator (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic [3:0][15:0]      slot_distance,
    input  logic [3:0]            slot_first_of_burst,
    input  logic [3:0][15:0]      slot_freq_kp,
    input  logic [3:0][15:0]      slot_freq_ki,
    input  logic [3:0][15:0]      slot_time_kp,
    input  logic [3:0][15:0]      slot_time_ki,
    input  logic [3:0][9:0]       slot_carrier_offset,
    input  logic [3:0][9:0]       slot_split,
    input  logic [3:0][3:0]       slot_spacing,
    input  logic [23:0]           freq_word,
    input  logic [23:0]           time_word,
    input  logic                  next_symbol_waiting,
    input  logic [1:0]            next_symbol_slot,
    output logic                  phase_ready,
    input  logic                  symbol_start,
    input  logic [1:0]            symbol_slot,
    input  logic                  pair_valid,
    input  logic [8:0]            pair_index,
    output logic                  pair_accepted,
    output logic                  pair_first,
    output logic                  pair_upper,
    output logic signed [15:0]    cosine,
    output logic signed [15:0]    sine,
    output logic                  symbol_evaluate,
    output logic [15:0]           symbol_freq_kp,
    output logic [15:0]           symbol_freq_ki,
    output logic [15:0]           symbol_time_kp,
    output logic [15:0]           symbol_time_ki
);

    localparam int         DEPTH     = 8;
    localparam logic [3:0] STEP_DONE = 4'd14;

    // ================================================================
    // Slot capture for the waiting symbol
    // ================================================================

    logic [1:0]  captured_slot;
    logic [15:0] captured_distance;
    logic [9:0]  captured_offset;
    logic [3:0]  captured_spacing;
    logic        parameters_match;
    logic [3:0]  step;
    logic        computed;
    logic        capture;

    // A ring write can change the slot while its first beat waits, and
    // the symbol must use the values it is started with.
    assign parameters_match = captured_slot == next_symbol_slot
                            && captured_distance == slot_distance[next_symbol_slot]
                            && captured_offset == slot_carrier_offset[next_symbol_slot]
                            && captured_spacing == slot_spacing[next_symbol_slot];

    assign capture  = next_symbol_waiting && (step == 4'd0 || !parameters_match);
    assign computed = step == STEP_DONE;

    always_ff @(posedge clock) begin
        if (capture) begin
            captured_slot     <= next_symbol_slot;
            captured_distance <= slot_distance[next_symbol_slot];
            captured_offset   <= slot_carrier_offset[next_symbol_slot];
            captured_spacing  <= slot_spacing[next_symbol_slot];
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            step <= '0;
        end else if (capture) begin
            step <= 4'd1;
        end else if (symbol_start || !next_symbol_waiting) begin
            step <= '0;
        end else if (step != 4'd0 && step != STEP_DONE) begin
            step <= step + 4'd1;
        end
    end

    // ================================================================
    // Start and slope
    // ================================================================

    // One 24x6 multiplier and accumulator, stepped through T*D*SP, F*D
    // and slope*C0 in 5-bit slices. The loop words hold while the first
    // beat waits, because they change only at an evaluation.
    logic [19:0] distance_spacing;

    always_ff @(posedge clock) begin
        distance_spacing <= captured_distance * captured_spacing;
    end

    logic [23:0]        slope;
    logic signed [23:0] multiplicand;
    logic signed [5:0]  slice;
    logic [1:0]         slice_position;
    logic               slice_first;

    always_comb begin
        multiplicand   = time_word;
        slice          = '0;
        slice_position = '0;
        slice_first    = 1'b0;
        case (step)
            4'd2 : begin
                slice       = {1'b0, distance_spacing[4:0]};
                slice_first = 1'b1;
            end
            4'd3 : begin
                slice          = {1'b0, distance_spacing[9:5]};
                slice_position = 2'd1;
            end
            4'd4 : begin
                slice          = {1'b0, distance_spacing[14:10]};
                slice_position = 2'd2;
            end
            4'd5 : begin
                slice          = {1'b0, distance_spacing[19:15]};
                slice_position = 2'd3;
            end
            4'd6 : begin
                multiplicand = freq_word;
                slice        = {1'b0, captured_distance[4:0]};
                slice_first  = 1'b1;
            end
            4'd7 : begin
                multiplicand   = freq_word;
                slice          = {1'b0, captured_distance[9:5]};
                slice_position = 2'd1;
            end
            4'd8 : begin
                multiplicand   = freq_word;
                slice          = {1'b0, captured_distance[14:10]};
                slice_position = 2'd2;
            end
            4'd9 : begin
                multiplicand   = freq_word;
                slice          = {5'd0, captured_distance[15]};
                slice_position = 2'd3;
            end
            4'd10 : begin
                multiplicand = slope;
                slice        = {1'b0, captured_offset[4:0]};
            end
            4'd11 : begin
                multiplicand   = slope;
                slice          = {captured_offset[9], captured_offset[9:5]};
                slice_position = 2'd1;
            end
            default : begin
                multiplicand = time_word;
            end
        endcase
    end

    logic               operand_valid;
    logic signed [23:0] operand_multiplicand;
    logic signed [5:0]  operand_slice;
    logic [1:0]         operand_position;
    logic               operand_first;
    logic               product_valid;
    logic signed [29:0] product;
    logic [1:0]         product_position;
    logic               product_first;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= step >= 4'd2 && step <= 4'd11;
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge clock) begin
        operand_multiplicand <= multiplicand;
        operand_slice        <= slice;
        operand_position     <= slice_position;
        operand_first        <= slice_first;
        product              <= 30'(operand_multiplicand) * 30'(operand_slice);
        product_position     <= operand_position;
        product_first        <= operand_first;
    end

    logic signed [43:0] accumulator;
    logic signed [43:0] product_shifted;

    always_comb begin
        case (product_position)
            2'd0    : product_shifted = 44'(product);
            2'd1    : product_shifted = 44'(product) <<< 5;
            2'd2    : product_shifted = 44'(product) <<< 10;
            default : product_shifted = 44'(product) <<< 15;
        endcase
    end

    always_ff @(posedge clock) begin
        if (product_valid) begin
            accumulator <= (product_first ? 44'sd0 : accumulator) + product_shifted;
        end
    end

    // The slope is taken in the cycle its accumulator is cleared for F*D
    always_ff @(posedge clock) begin
        if (step == 4'd8) begin
            slope <= accumulator[43:20];
        end
    end

    // ================================================================
    // Symbol parameters
    // ================================================================

    logic [9:0] symbol_split;

    always_ff @(posedge clock) begin
        if (symbol_start) begin
            symbol_split    <= slot_split[symbol_slot];
            symbol_evaluate <= !slot_first_of_burst[symbol_slot];
            symbol_freq_kp  <= slot_freq_kp[symbol_slot];
            symbol_freq_ki  <= slot_freq_ki[symbol_slot];
            symbol_time_kp  <= slot_time_kp[symbol_slot];
            symbol_time_ki  <= slot_time_ki[symbol_slot];
        end
    end

    // ================================================================
    // Pair tokens
    // ================================================================

    logic       stream_active;
    logic [9:0] expected_index;

    // Tokens of a symbol cut short can still arrive after the next
    // symbol has started. Only the expected index is taken, and the next
    // first beat waits until this symbol's pair 0 has been seen, so a
    // stale pair 0 can never be taken for a new one.
    assign pair_accepted = pair_valid && stream_active && {1'b0, pair_index} == expected_index;
    assign pair_first    = expected_index == 10'd0;
    assign pair_upper    = expected_index >= symbol_split;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stream_active  <= 1'b0;
            expected_index <= '0;
        end else if (symbol_start) begin
            stream_active  <= 1'b1;
            expected_index <= '0;
        end else if (pair_accepted) begin
            expected_index <= expected_index + 10'd1;
        end
    end

    assign phase_ready = computed && next_symbol_waiting && parameters_match
                      && !(stream_active && expected_index == 10'd0);

    // ================================================================
    // Phase ramp
    // ================================================================

    logic [3:0] fifo_count;
    logic       phase_valid;
    logic       index_valid;
    logic       table_valid;
    logic [3:0] occupancy;
    logic       issue;

    assign occupancy = fifo_count + 4'(phase_valid) + 4'(index_valid) + 4'(table_valid);
    assign issue     = stream_active && occupancy < 4'(DEPTH);

    logic [23:0] phase;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            phase_valid <= 1'b0;
        end else begin
            phase_valid <= symbol_start || issue;
        end
    end

    // One cycle behind its load select and never retimed
    always_ff @(posedge clock) begin
        if (symbol_start) begin
            phase <= accumulator[23:0];
        end else if (issue) begin
            phase <= phase + slope;
        end
    end

    // ================================================================
    // Sine table
    // ================================================================

    function automatic logic [14:0] sine_table(input logic [8:0] index);
        case (index)
            9'd0   : sine_table = 15'd0;
            9'd1   : sine_table = 15'd101;
            9'd2   : sine_table = 15'd201;
            9'd3   : sine_table = 15'd302;
            9'd4   : sine_table = 15'd402;
            9'd5   : sine_table = 15'd503;
            9'd6   : sine_table = 15'd603;
            9'd7   : sine_table = 15'd704;
            9'd8   : sine_table = 15'd804;
            9'd9   : sine_table = 15'd904;
            9'd10  : sine_table = 15'd1005;
            9'd11  : sine_table = 15'd1105;
            9'd12  : sine_table = 15'd1205;
            9'd13  : sine_table = 15'd1306;
            9'd14  : sine_table = 15'd1406;
            9'd15  : sine_table = 15'd1506;
            9'd16  : sine_table = 15'd1606;
            9'd17  : sine_table = 15'd1706;
            9'd18  : sine_table = 15'd1806;
            9'd19  : sine_table = 15'd1906;
            9'd20  : sine_table = 15'd2006;
            9'd21  : sine_table = 15'd2105;
            9'd22  : sine_table = 15'd2205;
            9'd23  : sine_table = 15'd2305;
            9'd24  : sine_table = 15'd2404;
            9'd25  : sine_table = 15'd2503;
            9'd26  : sine_table = 15'd2603;
            9'd27  : sine_table = 15'd2702;
            9'd28  : sine_table = 15'd2801;
            9'd29  : sine_table = 15'd2900;
            9'd30  : sine_table = 15'd2999;
            9'd31  : sine_table = 15'd3098;
            9'd32  : sine_table = 15'd3196;
            9'd33  : sine_table = 15'd3295;
            9'd34  : sine_table = 15'd3393;
            9'd35  : sine_table = 15'd3492;
            9'd36  : sine_table = 15'd3590;
            9'd37  : sine_table = 15'd3688;
            9'd38  : sine_table = 15'd3786;
            9'd39  : sine_table = 15'd3883;
            9'd40  : sine_table = 15'd3981;
            9'd41  : sine_table = 15'd4078;
            9'd42  : sine_table = 15'd4176;
            9'd43  : sine_table = 15'd4273;
            9'd44  : sine_table = 15'd4370;
            9'd45  : sine_table = 15'd4467;
            9'd46  : sine_table = 15'd4563;
            9'd47  : sine_table = 15'd4660;
            9'd48  : sine_table = 15'd4756;
            9'd49  : sine_table = 15'd4852;
            9'd50  : sine_table = 15'd4948;
            9'd51  : sine_table = 15'd5044;
            9'd52  : sine_table = 15'd5139;
            9'd53  : sine_table = 15'd5235;
            9'd54  : sine_table = 15'd5330;
            9'd55  : sine_table = 15'd5425;
            9'd56  : sine_table = 15'd5520;
            9'd57  : sine_table = 15'd5614;
            9'd58  : sine_table = 15'd5708;
            9'd59  : sine_table = 15'd5803;
            9'd60  : sine_table = 15'd5897;
            9'd61  : sine_table = 15'd5990;
            9'd62  : sine_table = 15'd6084;
            9'd63  : sine_table = 15'd6177;
            9'd64  : sine_table = 15'd6270;
            9'd65  : sine_table = 15'd6363;
            9'd66  : sine_table = 15'd6455;
            9'd67  : sine_table = 15'd6547;
            9'd68  : sine_table = 15'd6639;
            9'd69  : sine_table = 15'd6731;
            9'd70  : sine_table = 15'd6823;
            9'd71  : sine_table = 15'd6914;
            9'd72  : sine_table = 15'd7005;
            9'd73  : sine_table = 15'd7096;
            9'd74  : sine_table = 15'd7186;
            9'd75  : sine_table = 15'd7276;
            9'd76  : sine_table = 15'd7366;
            9'd77  : sine_table = 15'd7456;
            9'd78  : sine_table = 15'd7545;
            9'd79  : sine_table = 15'd7635;
            9'd80  : sine_table = 15'd7723;
            9'd81  : sine_table = 15'd7812;
            9'd82  : sine_table = 15'd7900;
            9'd83  : sine_table = 15'd7988;
            9'd84  : sine_table = 15'd8076;
            9'd85  : sine_table = 15'd8163;
            9'd86  : sine_table = 15'd8250;
            9'd87  : sine_table = 15'd8337;
            9'd88  : sine_table = 15'd8423;
            9'd89  : sine_table = 15'd8509;
            9'd90  : sine_table = 15'd8595;
            9'd91  : sine_table = 15'd8680;
            9'd92  : sine_table = 15'd8765;
            9'd93  : sine_table = 15'd8850;
            9'd94  : sine_table = 15'd8935;
            9'd95  : sine_table = 15'd9019;
            9'd96  : sine_table = 15'd9102;
            9'd97  : sine_table = 15'd9186;
            9'd98  : sine_table = 15'd9269;
            9'd99  : sine_table = 15'd9352;
            9'd100 : sine_table = 15'd9434;
            9'd101 : sine_table = 15'd9516;
            9'd102 : sine_table = 15'd9598;
            9'd103 : sine_table = 15'd9679;
            9'd104 : sine_table = 15'd9760;
            9'd105 : sine_table = 15'd9841;
            9'd106 : sine_table = 15'd9921;
            9'd107 : sine_table = 15'd10001;
            9'd108 : sine_table = 15'd10080;
            9'd109 : sine_table = 15'd10159;
            9'd110 : sine_table = 15'd10238;
            9'd111 : sine_table = 15'd10316;
            9'd112 : sine_table = 15'd10394;
            9'd113 : sine_table = 15'd10471;
            9'd114 : sine_table = 15'd10549;
            9'd115 : sine_table = 15'd10625;
            9'd116 : sine_table = 15'd10702;
            9'd117 : sine_table = 15'd10778;
            9'd118 : sine_table = 15'd10853;
            9'd119 : sine_table = 15'd10928;
            9'd120 : sine_table = 15'd11003;
            9'd121 : sine_table = 15'd11077;
            9'd122 : sine_table = 15'd11151;
            9'd123 : sine_table = 15'd11224;
            9'd124 : sine_table = 15'd11297;
            9'd125 : sine_table = 15'd11370;
            9'd126 : sine_table = 15'd11442;
            9'd127 : sine_table = 15'd11514;
            9'd128 : sine_table = 15'd11585;
            9'd129 : sine_table = 15'd11656;
            9'd130 : sine_table = 15'd11727;
            9'd131 : sine_table = 15'd11797;
            9'd132 : sine_table = 15'd11866;
            9'd133 : sine_table = 15'd11935;
            9'd134 : sine_table = 15'd12004;
            9'd135 : sine_table = 15'd12072;
            9'd136 : sine_table = 15'd12140;
            9'd137 : sine_table = 15'd12207;
            9'd138 : sine_table = 15'd12274;
            9'd139 : sine_table = 15'd12340;
            9'd140 : sine_table = 15'd12406;
            9'd141 : sine_table = 15'd12472;
            9'd142 : sine_table = 15'd12537;
            9'd143 : sine_table = 15'd12601;
            9'd144 : sine_table = 15'd12665;
            9'd145 : sine_table = 15'd12729;
            9'd146 : sine_table = 15'd12792;
            9'd147 : sine_table = 15'd12854;
            9'd148 : sine_table = 15'd12916;
            9'd149 : sine_table = 15'd12978;
            9'd150 : sine_table = 15'd13039;
            9'd151 : sine_table = 15'd13100;
            9'd152 : sine_table = 15'd13160;
            9'd153 : sine_table = 15'd13219;
            9'd154 : sine_table = 15'd13279;
            9'd155 : sine_table = 15'd13337;
            9'd156 : sine_table = 15'd13395;
            9'd157 : sine_table = 15'd13453;
            9'd158 : sine_table = 15'd13510;
            9'd159 : sine_table = 15'd13567;
            9'd160 : sine_table = 15'd13623;
            9'd161 : sine_table = 15'd13678;
            9'd162 : sine_table = 15'd13733;
            9'd163 : sine_table = 15'd13788;
            9'd164 : sine_table = 15'd13842;
            9'd165 : sine_table = 15'd13896;
            9'd166 : sine_table = 15'd13949;
            9'd167 : sine_table = 15'd14001;
            9'd168 : sine_table = 15'd14053;
            9'd169 : sine_table = 15'd14104;
            9'd170 : sine_table = 15'd14155;
            9'd171 : sine_table = 15'd14206;
            9'd172 : sine_table = 15'd14256;
            9'd173 : sine_table = 15'd14305;
            9'd174 : sine_table = 15'd14354;
            9'd175 : sine_table = 15'd14402;
            9'd176 : sine_table = 15'd14449;
            9'd177 : sine_table = 15'd14497;
            9'd178 : sine_table = 15'd14543;
            9'd179 : sine_table = 15'd14589;
            9'd180 : sine_table = 15'd14635;
            9'd181 : sine_table = 15'd14680;
            9'd182 : sine_table = 15'd14724;
            9'd183 : sine_table = 15'd14768;
            9'd184 : sine_table = 15'd14811;
            9'd185 : sine_table = 15'd14854;
            9'd186 : sine_table = 15'd14896;
            9'd187 : sine_table = 15'd14937;
            9'd188 : sine_table = 15'd14978;
            9'd189 : sine_table = 15'd15019;
            9'd190 : sine_table = 15'd15059;
            9'd191 : sine_table = 15'd15098;
            9'd192 : sine_table = 15'd15137;
            9'd193 : sine_table = 15'd15175;
            9'd194 : sine_table = 15'd15213;
            9'd195 : sine_table = 15'd15250;
            9'd196 : sine_table = 15'd15286;
            9'd197 : sine_table = 15'd15322;
            9'd198 : sine_table = 15'd15357;
            9'd199 : sine_table = 15'd15392;
            9'd200 : sine_table = 15'd15426;
            9'd201 : sine_table = 15'd15460;
            9'd202 : sine_table = 15'd15493;
            9'd203 : sine_table = 15'd15525;
            9'd204 : sine_table = 15'd15557;
            9'd205 : sine_table = 15'd15588;
            9'd206 : sine_table = 15'd15619;
            9'd207 : sine_table = 15'd15649;
            9'd208 : sine_table = 15'd15679;
            9'd209 : sine_table = 15'd15707;
            9'd210 : sine_table = 15'd15736;
            9'd211 : sine_table = 15'd15763;
            9'd212 : sine_table = 15'd15791;
            9'd213 : sine_table = 15'd15817;
            9'd214 : sine_table = 15'd15843;
            9'd215 : sine_table = 15'd15868;
            9'd216 : sine_table = 15'd15893;
            9'd217 : sine_table = 15'd15917;
            9'd218 : sine_table = 15'd15941;
            9'd219 : sine_table = 15'd15964;
            9'd220 : sine_table = 15'd15986;
            9'd221 : sine_table = 15'd16008;
            9'd222 : sine_table = 15'd16029;
            9'd223 : sine_table = 15'd16049;
            9'd224 : sine_table = 15'd16069;
            9'd225 : sine_table = 15'd16088;
            9'd226 : sine_table = 15'd16107;
            9'd227 : sine_table = 15'd16125;
            9'd228 : sine_table = 15'd16143;
            9'd229 : sine_table = 15'd16160;
            9'd230 : sine_table = 15'd16176;
            9'd231 : sine_table = 15'd16192;
            9'd232 : sine_table = 15'd16207;
            9'd233 : sine_table = 15'd16221;
            9'd234 : sine_table = 15'd16235;
            9'd235 : sine_table = 15'd16248;
            9'd236 : sine_table = 15'd16261;
            9'd237 : sine_table = 15'd16273;
            9'd238 : sine_table = 15'd16284;
            9'd239 : sine_table = 15'd16295;
            9'd240 : sine_table = 15'd16305;
            9'd241 : sine_table = 15'd16315;
            9'd242 : sine_table = 15'd16324;
            9'd243 : sine_table = 15'd16332;
            9'd244 : sine_table = 15'd16340;
            9'd245 : sine_table = 15'd16347;
            9'd246 : sine_table = 15'd16353;
            9'd247 : sine_table = 15'd16359;
            9'd248 : sine_table = 15'd16364;
            9'd249 : sine_table = 15'd16369;
            9'd250 : sine_table = 15'd16373;
            9'd251 : sine_table = 15'd16376;
            9'd252 : sine_table = 15'd16379;
            9'd253 : sine_table = 15'd16381;
            9'd254 : sine_table = 15'd16383;
            9'd255 : sine_table = 15'd16384;
            9'd256 : sine_table = 15'd16384;
            default : sine_table = 15'd0;
        endcase
    endfunction

    logic [1:0]  index_quadrant;
    logic [7:0]  index_fraction;
    logic [9:0]  rounded_index;

    assign rounded_index = phase[23:14] + {9'd0, phase[13]};

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            index_valid <= 1'b0;
        end else begin
            index_valid <= phase_valid && !symbol_start;
        end
    end

    always_ff @(posedge clock) begin
        index_quadrant <= rounded_index[9:8];
        index_fraction <= rounded_index[7:0];
    end

    logic [1:0]  table_quadrant;
    logic [14:0] table_sine;
    logic [14:0] table_cosine;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            table_valid <= 1'b0;
        end else begin
            table_valid <= index_valid && !symbol_start;
        end
    end

    always_ff @(posedge clock) begin
        table_quadrant <= index_quadrant;
        table_sine     <= sine_table({1'b0, index_fraction});
        table_cosine   <= sine_table(9'd256 - {1'b0, index_fraction});
    end

    // ================================================================
    // Quadrant and phase FIFO
    // ================================================================

    logic signed [15:0] quadrant_cosine;
    logic signed [15:0] quadrant_sine;

    always_comb begin
        case (table_quadrant)
            2'd0 : begin
                quadrant_cosine = 16'(table_cosine);
                quadrant_sine   = 16'(table_sine);
            end
            2'd1 : begin
                quadrant_cosine = -16'(table_sine);
                quadrant_sine   = 16'(table_cosine);
            end
            2'd2 : begin
                quadrant_cosine = -16'(table_cosine);
                quadrant_sine   = -16'(table_sine);
            end
            default : begin
                quadrant_cosine = 16'(table_sine);
                quadrant_sine   = -16'(table_cosine);
            end
        endcase
    end

    // Shift-register FIFO, so the head feeding the rotator is a flop
    logic [DEPTH-1:0][31:0] fifo_entry;
    logic [DEPTH-1:0][31:0] fifo_shifted;
    logic                   push;
    logic [3:0]             write_slot;

    assign push         = table_valid && !symbol_start;
    assign write_slot   = fifo_count - 4'(pair_accepted);
    assign fifo_shifted = fifo_entry >> 32;

    always_ff @(posedge clock) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push && write_slot == 4'(i)) begin
                fifo_entry[i] <= {quadrant_cosine, quadrant_sine};
            end else if (pair_accepted) begin
                fifo_entry[i] <= fifo_shifted[i];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            fifo_count <= '0;
        end else if (symbol_start) begin
            fifo_count <= '0;
        end else begin
            fifo_count <= fifo_count + 4'(push) - 4'(pair_accepted);
        end
    end

    assign cosine = fifo_entry[0][31:16];
    assign sine   = fifo_entry[0][15:0];

endmodule
