// ----------------------------------------------------------------
// ring_node.sv : register ring stop and its clock crossings
// ----------------------------------------------------------------

module ring_node #(
    parameter logic [3:0] NODE_ID = 4'hB,
    parameter int         LANES   = 2
) (
    input  logic             ring_clock,
    input  logic             ring_reset_n,
    input  logic             ring_reset_next_n,
    input  logic             ring_crossing_reset_n,
    input  logic             core_clock,
    input  logic             core_crossing_reset_n,

    input  logic             ring_in_valid,
    input  logic             ring_in_write,
    input  logic             ring_in_ack,
    input  logic [15:0]      ring_in_addr,
    input  logic [31:0]      ring_in_data,
    output logic             ring_out_valid,
    output logic             ring_out_write,
    output logic             ring_out_ack,
    output logic [15:0]      ring_out_addr,
    output logic [31:0]      ring_out_data,

    output logic             config_write,
    output logic [4:0]       config_code,
    output logic [31:0]      config_data,
    input  logic             core_hold,
    input  logic [179:0]     snapshot_source,
    input  logic [3:0][15:0] slot_distance,
    input  logic [3:0]       slot_first_of_burst,
    input  logic [3:0][15:0] slot_freq_kp,
    input  logic [3:0][15:0] slot_freq_ki,
    input  logic [3:0][15:0] slot_time_kp,
    input  logic [3:0][15:0] slot_time_ki,
    input  logic [3:0][9:0]  slot_carrier_offset,
    input  logic [3:0][9:0]  slot_split,
    input  logic [3:0][3:0]  slot_spacing,

    output logic             reference_write,
    output logic             reference_cell,
    output logic             reference_bank,
    output logic [7:0]       reference_address,
    output logic [31:0]      reference_data
);

    // ---------------------------------------------------------------
    // Constants
    // ---------------------------------------------------------------

    localparam logic [4:0]  CODE_CONTROL     = 5'd0;
    localparam logic [4:0]  CODE_BANK_SELECT = 5'd1;
    localparam logic [4:0]  CODE_COMMIT      = 5'd2;
    localparam logic [4:0]  CODE_MBIST       = 5'd3;
    localparam logic [4:0]  CODE_FIRST_SLOT  = 5'd16;
    localparam logic [4:0]  CODE_LAST_SLOT   = 5'd31;

    localparam logic [1:0]  SLOT_DISTANCE    = 2'd0;
    localparam logic [1:0]  SLOT_FREQ_GAIN   = 2'd1;
    localparam logic [1:0]  SLOT_TIME_GAIN   = 2'd2;
    localparam logic [1:0]  SLOT_GEOMETRY    = 2'd3;

    typedef enum logic [1:0] {
        WAIT_SNAPSHOT = 2'd0,
        REPLAY        = 2'd1,
        READY         = 2'd2
    } node_state_t;

    // ---------------------------------------------------------------
    // Declarations
    // ---------------------------------------------------------------

    node_state_t        state;
    logic [4:0]         replay_code;
    logic [4:0]         replay_next;
    logic               replay_send;

    logic               copy_valid;
    logic               copy_enable;
    logic [1:0]         copy_bank;
    logic [3:0][15:0]   copy_distance;
    logic [3:0]         copy_first_of_burst;
    logic [3:0][15:0]   copy_freq_kp;
    logic [3:0][15:0]   copy_freq_ki;
    logic [3:0][15:0]   copy_time_kp;
    logic [3:0][15:0]   copy_time_ki;
    logic [3:0][9:0]    copy_carrier_offset;
    logic [3:0][9:0]    copy_split;
    logic [3:0][3:0]    copy_spacing;
    logic               copy_expect_fail;
    logic [31:0][31:0]  copy_words;
    logic               copy_reload;
    logic               copy_defaults;

    logic               error_ref_refused;
    logic               error_config_lost;

    logic               snapshot_launch;
    logic               snapshot_load;
    logic [179:0]       view;
    logic [28:0]        view_test_status;
    logic [16:0]        view_test_fail;
    logic               view_test_busy;
    logic [3:0][23:0]   view_words;
    logic [31:0]        view_counts;
    logic [4:0]         view_status;
    logic [1:0]         view_active;
    logic [1:0]         view_pending;
    logic               view_config_valid;
    logic               view_enable;
    logic               snapshot_valid;
    logic               selection_unconfirmed;
    logic               selection_armed;
    logic               confirming;
    logic               test_marked;
    logic               test_armed;
    logic               test_check;
    logic               test_send;

    logic               config_send;
    logic               config_busy;
    logic [4:0]         send_code;
    logic [31:0]        send_data;
    logic               bank_send;

    logic               fifo_full;
    logic               fifo_empty;
    logic [41:0]        fifo_word;

    logic [11:0]        index;
    logic               ring_live;
    logic               core_live;
    logic               hit;
    logic               select_id;
    logic               select_control;
    logic               select_bank;
    logic               select_status;
    logic               select_error;
    logic               select_counts;
    logic               select_word;
    logic               select_slot;
    logic               select_reference;
    logic               select_test_control;
    logic               select_test_status;
    logic               select_test_fail;
    logic               select_settings;
    logic               select_snapshot;
    logic [4:0]         register_code;
    logic [1:0]         slot;
    logic               target_cell;
    logic               target_bank;
    logic               bank_in_use;
    logic               snapshot_open;
    logic               settings_open;
    logic               test_open;
    logic               reference_open;
    logic               read_allowed;
    logic               write_allowed;
    logic               accept;
    logic               read_accept;
    logic               write_accept;
    logic               refuse_reference;
    logic [31:0]        read_value;
    logic [15:0]        revision;

    // ---------------------------------------------------------------
    // Flit decode
    // ---------------------------------------------------------------

    assign index     = ring_in_addr[11:0];
    assign ring_live = ring_reset_n & ring_reset_next_n;
    assign core_live = ring_crossing_reset_n;
    assign hit       = ring_in_valid & (ring_in_addr[15:12] == NODE_ID) & ~ring_in_ack & ring_live;

    assign select_id        = index == 12'h000;
    assign select_control   = index == 12'h001;
    assign select_bank      = index == 12'h002;
    assign select_status    = index == 12'h003;
    assign select_error     = index == 12'h004;
    assign select_counts    = index == 12'h005;
    assign select_word      = index[11:2] == 10'h002;
    assign select_slot      = index[11:4] == 8'h01;
    assign select_reference = index[11:10] == 2'b01;
    assign select_test_control = index == 12'h006;
    assign select_test_status  = index == 12'h007;
    assign select_test_fail    = index == 12'h00C;
    assign select_settings  = select_control | select_bank | select_slot | select_test_control;
    assign select_snapshot  = select_status | select_counts | select_word | select_test_status | select_test_fail;

    always_comb begin
        if (select_slot) begin
            register_code = {1'b1, index[3:0]};
        end else if (select_test_control) begin
            register_code = CODE_MBIST;
        end else begin
            register_code = {4'd0, select_bank};
        end
    end
    assign slot          = index[3:2];
    assign target_cell   = index[9];
    assign target_bank   = index[8];

    // ---------------------------------------------------------------
    // Acceptance
    // ---------------------------------------------------------------

    assign bank_in_use    = (target_bank == view_active[target_cell]) | view_pending[target_cell];
    assign snapshot_open  = copy_valid & core_live & snapshot_valid;
    assign settings_open  = copy_valid & core_live & (state == READY) & ~config_busy;
    assign reference_open = copy_valid & core_live & ~selection_unconfirmed & ~test_marked;
    assign test_open      = settings_open & ~copy_enable & fifo_empty & ~test_marked;

    assign read_allowed = select_id
                        | select_error
                        | (select_settings & copy_valid)
                        | (select_snapshot & snapshot_open);

    assign write_allowed = select_error
                         | (select_slot & settings_open)
                         | (select_control & settings_open & ~test_marked)
                         | (select_bank & settings_open & fifo_empty & ~test_marked)
                         | (select_test_control & test_open)
                         | (select_reference & reference_open & ~fifo_full & ~bank_in_use);

    assign accept           = hit & (ring_in_write ? write_allowed : read_allowed);
    assign read_accept      = accept & ~ring_in_write;
    assign write_accept     = accept & ring_in_write;
    assign refuse_reference = hit & ring_in_write & select_reference & reference_open & bank_in_use;

    // ---------------------------------------------------------------
    // Read data
    // ---------------------------------------------------------------

    always_comb begin
        copy_words    = '0;
        copy_words[0] = {31'd0, copy_enable};
        copy_words[1] = {30'd0, copy_bank};
        copy_words[3] = {30'd0, copy_expect_fail, 1'b0};
        for (int s = 0; s < 4; s++) begin
            copy_words[16 + 4*s] = {copy_first_of_burst[s], 15'd0, copy_distance[s]};
            copy_words[17 + 4*s] = {copy_freq_ki[s], copy_freq_kp[s]};
            copy_words[18 + 4*s] = {copy_time_ki[s], copy_time_kp[s]};
            copy_words[19 + 4*s] = {copy_spacing[s], 2'd0, copy_split[s], 6'd0, copy_carrier_offset[s]};
        end
    end

    assign view_words        = view[95:0];
    assign view_counts       = view[127:96];
    assign view_status       = view[132:128];
    assign view_active       = {view[130], view[128]};
    assign view_pending      = {view[131], view[129]};
    assign view_config_valid = view[132];
    assign view_enable       = view[133];
    assign view_test_status  = view[162:134];
    assign view_test_fail    = view[179:163];
    assign view_test_busy    = view_test_status[0];

    // The release number comes from tie cells, so that a metal revision can
    // change it. It must stay a signal into this mux.
    revision_ties u_revision (
        .revision (revision)
    );

    // STATUS.EXTRA_LANES tells the builds apart: the lanes beyond two, so
    // that the two-lane block reads 0 there as it always has.
    localparam logic [3:0] EXTRA_LANES = 4'(LANES - 2);

    always_comb begin
        if (select_id) begin
            read_value = {16'h4246, revision};
        end else if (select_status) begin
            read_value = {20'd0, EXTRA_LANES, 3'd0, view_status};
        end else if (select_error) begin
            read_value = {30'd0, error_config_lost, error_ref_refused};
        end else if (select_counts) begin
            read_value = view_counts;
        end else if (select_word) begin
            read_value = {{8{view_words[index[1:0]][23]}}, view_words[index[1:0]]};
        end else if (select_test_status) begin
            read_value = {3'd0, view_test_status[28:1], view_test_status[0] | test_marked};
        end else if (select_test_fail) begin
            read_value = {15'd0, view_test_fail};
        end else begin
            read_value = copy_words[register_code];
        end
    end

    // ---------------------------------------------------------------
    // Ring stop
    // ---------------------------------------------------------------

    // ring_out_valid takes the reset one edge early so that it falls on
    // the edge where the synchronized ring reset starts.
    always_ff @(posedge ring_clock) begin
        ring_out_valid <= ring_in_valid & ring_reset_next_n;
        ring_out_write <= ring_in_write;
        ring_out_ack   <= ring_in_ack | accept;
        ring_out_addr  <= ring_in_addr;
        ring_out_data  <= read_accept ? read_value : ring_in_data;
    end

    // ---------------------------------------------------------------
    // Ring copy
    // ---------------------------------------------------------------

    assign copy_reload   = (state == WAIT_SNAPSHOT) & snapshot_valid & view_config_valid & ~copy_valid;
    assign copy_defaults = (state == WAIT_SNAPSHOT) & snapshot_valid & ~view_config_valid & ~copy_valid;

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            copy_valid <= 1'b0;
        end else if (copy_reload || copy_defaults) begin
            copy_valid <= 1'b1;
        end
    end

    // The slot registers are read straight from the core copy. It cannot
    // change here, since only this node's transfers write it and none is
    // sent while the ring copy is invalid.
    always_ff @(posedge ring_clock) begin
        if (copy_reload) begin
            copy_enable         <= view_enable;
            copy_expect_fail    <= 1'b0;
            copy_bank           <= view_active ^ view_pending;
            copy_distance       <= slot_distance;
            copy_first_of_burst <= slot_first_of_burst;
            copy_freq_kp        <= slot_freq_kp;
            copy_freq_ki        <= slot_freq_ki;
            copy_time_kp        <= slot_time_kp;
            copy_time_ki        <= slot_time_ki;
            copy_carrier_offset <= slot_carrier_offset;
            copy_split          <= slot_split;
            copy_spacing        <= slot_spacing;
        end else if (copy_defaults) begin
            copy_enable         <= 1'b0;
            copy_expect_fail    <= 1'b0;
            copy_bank           <= 2'b00;
            copy_distance       <= '0;
            copy_first_of_burst <= '0;
            copy_freq_kp        <= '0;
            copy_freq_ki        <= '0;
            copy_time_kp        <= '0;
            copy_time_ki        <= '0;
            copy_carrier_offset <= '0;
            copy_split          <= '0;
            copy_spacing        <= '0;
        end else if (write_accept) begin
            if (select_control) begin
                copy_enable <= ring_in_data[0];
            end
            if (select_bank) begin
                copy_bank <= ring_in_data[1:0];
            end
            if (select_test_control) begin
                copy_expect_fail <= ring_in_data[1];
            end
            if (select_slot) begin
                case (index[1:0])
                    SLOT_DISTANCE: begin
                        copy_distance[slot]       <= ring_in_data[15:0];
                        copy_first_of_burst[slot] <= ring_in_data[31];
                    end
                    SLOT_FREQ_GAIN: begin
                        copy_freq_kp[slot] <= ring_in_data[15:0];
                        copy_freq_ki[slot] <= ring_in_data[31:16];
                    end
                    SLOT_TIME_GAIN: begin
                        copy_time_kp[slot] <= ring_in_data[15:0];
                        copy_time_ki[slot] <= ring_in_data[31:16];
                    end
                    SLOT_GEOMETRY: begin
                        copy_carrier_offset[slot] <= ring_in_data[9:0];
                        copy_split[slot]          <= ring_in_data[25:16];
                        copy_spacing[slot]        <= ring_in_data[31:28];
                    end
                endcase
            end
        end
    end

    // ---------------------------------------------------------------
    // Error register
    // ---------------------------------------------------------------

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            error_ref_refused <= 1'b0;
            error_config_lost <= 1'b0;
        end else begin
            if (refuse_reference) begin
                error_ref_refused <= 1'b1;
            end else if (write_accept && select_error && ring_in_data[0]) begin
                error_ref_refused <= 1'b0;
            end
            if (copy_defaults) begin
                error_config_lost <= 1'b1;
            end else if (write_accept && select_error && ring_in_data[1]) begin
                error_config_lost <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------
    // Replay
    // ---------------------------------------------------------------

    // After either reset the first snapshot decides whether the ring copy is
    // reloaded, replayed to the core, or replaced by defaults when both are lost.
    always_comb begin
        if (replay_code == CODE_BANK_SELECT) begin
            replay_next = CODE_FIRST_SLOT;
        end else if (replay_code == CODE_LAST_SLOT) begin
            replay_next = CODE_COMMIT;
        end else begin
            replay_next = replay_code + 5'd1;
        end
    end

    assign replay_send = (state == REPLAY) & ~config_busy;

    always_ff @(posedge ring_clock) begin
        if (!ring_crossing_reset_n) begin
            state       <= WAIT_SNAPSHOT;
            replay_code <= CODE_CONTROL;
        end else begin
            case (state)
                WAIT_SNAPSHOT: begin
                    if (snapshot_valid) begin
                        state <= view_config_valid ? READY : REPLAY;
                    end
                end
                REPLAY: begin
                    if (!config_busy) begin
                        replay_code <= replay_next;
                        if (replay_code == CODE_COMMIT) begin
                            state <= READY;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ---------------------------------------------------------------
    // Configuration channel
    // ---------------------------------------------------------------

    assign config_send = (write_accept & select_settings) | replay_send;
    assign send_code   = replay_send ? replay_code : register_code;
    assign send_data   = replay_send ? copy_words[replay_code] : ring_in_data;
    assign bank_send   = config_send & (send_code == CODE_BANK_SELECT);

    config_channel u_config_channel (
        .ring_clock   (ring_clock),
        .ring_reset_n (ring_crossing_reset_n),
        .send         (config_send),
        .send_code    (send_code),
        .send_data    (send_data),
        .busy         (config_busy),
        .core_clock   (core_clock),
        .core_reset_n (core_crossing_reset_n),
        .core_hold    (core_hold),
        .write        (config_write),
        .write_code   (config_code),
        .write_data   (config_data)
    );

    // ---------------------------------------------------------------
    // Snapshot channel
    // ---------------------------------------------------------------

    snapshot_channel #(
        .WIDTH (180)
    ) u_snapshot_channel (
        .ring_clock   (ring_clock),
        .ring_reset_n (ring_crossing_reset_n),
        .launch       (snapshot_launch),
        .load         (snapshot_load),
        .view         (view),
        .core_clock   (core_clock),
        .core_reset_n (core_crossing_reset_n),
        .source       (snapshot_source)
    );

    // A bank selection is confirmed by a snapshot that was requested after
    // the core applied it, while no configuration transfer was in flight.
    // After a reset the core has applied the recovered selection (reload,
    // replay or defaults) only once the node is READY, so no snapshot
    // requested before that arms the confirmation. Until then the bank view
    // may be stale.
    assign confirming = snapshot_load & selection_armed;

    always_ff @(posedge ring_clock) begin
        if (!ring_crossing_reset_n) begin
            snapshot_valid        <= 1'b0;
            selection_unconfirmed <= 1'b1;
            selection_armed       <= 1'b0;
        end else begin
            if (snapshot_load) begin
                snapshot_valid <= 1'b1;
            end
            if (bank_send) begin
                selection_unconfirmed <= 1'b1;
                selection_armed       <= 1'b0;
            end else begin
                if (confirming) begin
                    selection_unconfirmed <= 1'b0;
                end
                if (snapshot_launch) begin
                    selection_armed <= selection_unconfirmed & ~confirming & ~config_busy
                                       & (state == READY);
                end
            end
        end
    end

    // A test is marked from the START sent until a snapshot requested after
    // the core took the START shows it idle. Snapshots that show it busy
    // mark it too, which covers a ring reset during a test. The mark reads
    // as BUSY, so that a status read without it is never older than the
    // last START.
    assign test_send = write_accept & select_test_control & ring_in_data[0];

    always_ff @(posedge ring_clock) begin
        if (!ring_crossing_reset_n) begin
            test_marked <= 1'b0;
            test_armed  <= 1'b0;
            test_check  <= 1'b0;
        end else if (test_send) begin
            test_marked <= 1'b1;
            test_armed  <= 1'b0;
            test_check  <= 1'b0;
        end else begin
            test_check <= snapshot_load & test_armed;
            if (snapshot_valid && view_test_busy) begin
                test_marked <= 1'b1;
            end else if (test_check) begin
                test_marked <= 1'b0;
            end
            if (snapshot_launch) begin
                test_armed <= test_marked & ~config_busy;
            end
        end
    end

    // ---------------------------------------------------------------
    // Reference FIFO
    // ---------------------------------------------------------------

    reference_fifo #(
        .WIDTH (42)
    ) u_reference_fifo (
        .ring_clock   (ring_clock),
        .ring_reset_n (ring_crossing_reset_n),
        .push         (write_accept & select_reference),
        .push_data    ({index[9:0], ring_in_data}),
        .full         (fifo_full),
        .empty        (fifo_empty),
        .core_clock   (core_clock),
        .core_reset_n (core_crossing_reset_n),
        .core_hold    (core_hold),
        .pop_valid    (reference_write),
        .pop_data     (fifo_word)
    );

    assign reference_cell    = fifo_word[41];
    assign reference_bank    = fifo_word[40];
    assign reference_address = fifo_word[39:32];
    assign reference_data    = fifo_word[31:0];

endmodule
