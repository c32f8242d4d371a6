// ----------------------------------------------------------------
// mbist_controller.sv : March C- sequencer and result capture
// ----------------------------------------------------------------

module mbist_controller (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic        refuse,
    input  logic        expect_fail,

    output logic        test_clock,
    output logic        busy,
    output logic [13:0] command,
    input  logic [11:0] fail,

    output logic [28:0] status,
    output logic [16:0] first_fail
);

    // ---------------------------------------------------------------
    // Test clock
    // ---------------------------------------------------------------

    // The registers of the test run only during a test, a START decision
    // or the synchronized core reset. The reset term is needed because
    // every reset here is synchronous. It comes from a register, so that
    // the synchronized reset feeds registers alone.
    logic in_reset;

    always_ff @(posedge clock) begin
        in_reset <= ~reset_n;
    end

    clock_gate u_test_gate (
        .clock       (clock),
        .enable      (start | refuse | busy | in_reset),
        .test_enable (scan_en),
        .gated_clock (test_clock)
    );

    // ---------------------------------------------------------------
    // Sequencer
    // ---------------------------------------------------------------

    logic       running;
    logic       expect_inverted;
    logic       background;
    logic [2:0] element;
    logic [7:0] step;
    logic       second;
    logic       paired;
    logic       descending;
    logic       reading;
    logic       polarity;
    logic [7:0] address;
    logic       element_done;
    logic       last_operation;

    assign paired         = (element != 3'd0) && (element != 3'd5);
    assign descending     = (element == 3'd3) || (element == 3'd4);
    assign reading        = paired ? !second : (element == 3'd5);
    assign address        = descending ? ~step : step;
    assign element_done   = (step == 8'hFF) && (!paired || second);
    assign last_operation = element_done && (element == 3'd5) && background;

    // Elements 1 and 3 read 0 and write 1, 2 and 4 read 1 and write 0
    always_comb begin
        case (element)
            3'd1, 3'd3: polarity = !reading;
            3'd2, 3'd4: polarity = reading;
            default:    polarity = 1'b0;
        endcase
    end

    always_ff @(posedge test_clock) begin
        if (!reset_n) begin
            running    <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            step       <= 8'd0;
            second     <= 1'b0;
        end else if (start) begin
            running    <= 1'b1;
            background <= 1'b0;
            element    <= 3'd0;
            step       <= 8'd0;
            second     <= 1'b0;
        end else if (running) begin
            if (paired && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                step   <= step + 8'd1;
            end
            if (element_done) begin
                if (element == 3'd5) begin
                    element    <= 3'd0;
                    background <= 1'b1;
                    running    <= !background;
                end else begin
                    element <= element + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge test_clock) begin
        if (start) begin
            expect_inverted <= expect_fail;
        end
    end

    // ---------------------------------------------------------------
    // Command to the collars
    // ---------------------------------------------------------------

    // select, read, write, compare, background, polarity, address
    always_ff @(posedge test_clock) begin
        if (!reset_n || !running) begin
            command <= '0;
        end else begin
            command <= {1'b1, reading, !reading, reading, background,
                        polarity ^ (reading & expect_inverted), address};
        end
    end

    // ---------------------------------------------------------------
    // Read records
    // ---------------------------------------------------------------

    // A read's fail bits reach the fail register five cycles after its
    // command: collar command, macro, pin register, collar compare and
    // this register. Its record follows in step.
    localparam int DEPTH = 5;

    typedef struct packed {
        logic       compare;
        logic       last;
        logic       background;
        logic [2:0] element;
        logic [7:0] address;
    } record_t;

    record_t             issued;
    record_t [DEPTH-1:0] records;
    logic    [11:0]      fail_register;

    always_ff @(posedge test_clock) begin
        if (!reset_n || !running) begin
            issued <= '0;
        end else begin
            issued <= '{compare: reading, last: last_operation, background: background,
                        element: element, address: address};
        end
    end

    always_ff @(posedge test_clock) begin
        if (!reset_n) begin
            records       <= '0;
            fail_register <= '0;
        end else begin
            records       <= {records[DEPTH-2:0], issued};
            fail_register <= fail;
        end
    end

    // ---------------------------------------------------------------
    // Results
    // ---------------------------------------------------------------

    record_t     judged;
    logic [11:0] failing;
    logic [3:0]  first_macro;
    logic        done;
    logic        pass;
    logic        refused;
    logic [11:0] fail_bits;
    logic [12:0] cycles;

    assign judged  = records[DEPTH-1];
    assign failing = fail_register & {12{judged.compare}};

    always_comb begin
        first_macro = 4'd0;
        for (int m = 11; m >= 0; m--) begin
            if (failing[m]) begin
                first_macro = 4'(m);
            end
        end
    end

    always_ff @(posedge test_clock) begin
        if (!reset_n) begin
            busy       <= 1'b0;
            done       <= 1'b0;
            pass       <= 1'b0;
            refused    <= 1'b0;
            fail_bits  <= '0;
            cycles     <= '0;
            first_fail <= '0;
        end else if (start) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            pass       <= 1'b0;
            refused    <= 1'b0;
            fail_bits  <= '0;
            cycles     <= '0;
            first_fail <= '0;
        end else if (refuse) begin
            refused <= 1'b1;
        end else if (busy) begin
            cycles    <= cycles + 13'd1;
            fail_bits <= fail_bits | failing;
            if (!first_fail[16] && (|failing)) begin
                first_fail <= {1'b1, judged.background, judged.element, judged.address, first_macro};
            end
            if (judged.last) begin
                busy <= 1'b0;
                done <= 1'b1;
                pass <= !(|(fail_bits | failing));
            end
        end
    end

    assign status = {cycles, fail_bits, refused, pass, done, busy};

endmodule
