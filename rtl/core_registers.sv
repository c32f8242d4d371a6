// ----------------------------------------------------------------
// core_registers.sv : core copy of configuration, banks and counts
// ----------------------------------------------------------------

module core_registers (
    input  logic                clock,
    input  logic                reset_n,

    input  logic                config_write,
    input  logic [4:0]          config_code,
    input  logic [31:0]         config_data,

    input  logic                symbol_start,
    input  logic                evaluation,
    input  logic                malformed,
    input  logic [23:0]         fe_c0_freq,
    input  logic [23:0]         fe_c0_time,
    input  logic [23:0]         fe_c1_freq,
    input  logic [23:0]         fe_c1_time,

    output logic                config_valid,
    output logic                config_enable,
    output logic [3:0][15:0]    slot_distance,
    output logic [3:0]          slot_first_of_burst,
    output logic [3:0][15:0]    slot_freq_kp,
    output logic [3:0][15:0]    slot_freq_ki,
    output logic [3:0][15:0]    slot_time_kp,
    output logic [3:0][15:0]    slot_time_ki,
    output logic [3:0][9:0]     slot_carrier_offset,
    output logic [3:0][9:0]     slot_split,
    output logic [3:0][3:0]     slot_spacing,

    output logic [1:0]          bank_active,
    output logic [179:0]        snapshot_source,

    input  logic                datapath_idle,
    output logic                test_start,
    output logic                test_refuse,
    output logic                test_expect_fail,
    input  logic [28:0]         test_status,
    input  logic [16:0]         test_first_fail
);

    // ---------------------------------------------------------------
    // Transfer codes
    // ---------------------------------------------------------------

    localparam logic [4:0] CODE_CONTROL     = 5'd0;
    localparam logic [4:0] CODE_BANK_SELECT = 5'd1;
    localparam logic [4:0] CODE_COMMIT      = 5'd2;
    localparam logic [4:0] CODE_MBIST       = 5'd3;

    localparam logic [1:0] SLOT_DISTANCE  = 2'd0;
    localparam logic [1:0] SLOT_FREQ_GAIN = 2'd1;
    localparam logic [1:0] SLOT_TIME_GAIN = 2'd2;
    localparam logic [1:0] SLOT_GEOMETRY  = 2'd3;

    logic       write_control;
    logic       write_bank;
    logic       write_commit;
    logic       write_slot;
    logic       test_request;
    logic [1:0] slot;
    logic [1:0] slot_register;
    logic [1:0] bank_pending;
    logic [1:0] bank_swapped;
    logic [15:0] evaluation_count;
    logic [15:0] malformed_count;

    assign write_control = config_write & (config_code == CODE_CONTROL);
    assign write_bank    = config_write & (config_code == CODE_BANK_SELECT);
    assign write_commit  = config_write & (config_code == CODE_COMMIT);
    assign write_slot    = config_write & config_code[4];
    assign test_request  = config_write & (config_code == CODE_MBIST) & config_data[0];
    assign slot          = config_code[3:2];
    assign slot_register = config_code[1:0];

    // ---------------------------------------------------------------
    // Control and commit
    // ---------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            config_valid  <= 1'b0;
            config_enable <= 1'b0;
        end else begin
            if (write_commit) begin
                config_valid <= 1'b1;
            end
            if (write_control) begin
                config_enable <= config_data[0];
            end
        end
    end

    // ---------------------------------------------------------------
    // Memory test start
    // ---------------------------------------------------------------

    // The core's own copy of ENABLE decides, since the ring's may be ahead
    // of it, and so does a symbol paused by ENABLE = 0.
    assign test_start       = test_request & ~config_enable & datapath_idle;
    assign test_refuse      = test_request & ~test_start;
    assign test_expect_fail = config_data[1];

    // ---------------------------------------------------------------
    // Slot registers
    // ---------------------------------------------------------------

    // No reset: a core reset clears config_valid, and the ring replays
    // every register before the commit.
    always_ff @(posedge clock) begin
        if (write_slot) begin
            case (slot_register)
                SLOT_DISTANCE: begin
                    slot_distance[slot]       <= config_data[15:0];
                    slot_first_of_burst[slot] <= config_data[31];
                end
                SLOT_FREQ_GAIN: begin
                    slot_freq_kp[slot] <= config_data[15:0];
                    slot_freq_ki[slot] <= config_data[31:16];
                end
                SLOT_TIME_GAIN: begin
                    slot_time_kp[slot] <= config_data[15:0];
                    slot_time_ki[slot] <= config_data[31:16];
                end
                SLOT_GEOMETRY: begin
                    slot_carrier_offset[slot] <= config_data[9:0];
                    slot_split[slot]          <= config_data[25:16];
                    slot_spacing[slot]        <= config_data[31:28];
                end
            endcase
        end
    end

    // ---------------------------------------------------------------
    // Bank state
    // ---------------------------------------------------------------

    // A swap at symbol_start comes before a selection in the same cycle.
    // During the replay a selection is applied directly, with nothing pending.
    assign bank_swapped = bank_active ^ (bank_pending & {2{symbol_start}});

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            bank_active  <= 2'b00;
            bank_pending <= 2'b00;
        end else if (write_bank && config_valid) begin
            bank_active  <= bank_swapped;
            bank_pending <= config_data[1:0] ^ bank_swapped;
        end else if (write_bank) begin
            bank_active  <= config_data[1:0];
            bank_pending <= 2'b00;
        end else if (symbol_start) begin
            bank_active  <= bank_swapped;
            bank_pending <= 2'b00;
        end
    end

    // ---------------------------------------------------------------
    // Counters
    // ---------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            evaluation_count <= 16'd0;
            malformed_count  <= 16'd0;
        end else begin
            if (evaluation) begin
                evaluation_count <= evaluation_count + 16'd1;
            end
            if (malformed) begin
                malformed_count <= malformed_count + 16'd1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Snapshot source
    // ---------------------------------------------------------------

    assign snapshot_source = {
        test_first_fail,
        test_status,
        config_enable,
        config_valid,
        bank_pending[1],
        bank_active[1],
        bank_pending[0],
        bank_active[0],
        malformed_count,
        evaluation_count,
        fe_c1_time,
        fe_c1_freq,
        fe_c0_time,
        fe_c0_freq
    };

endmodule
