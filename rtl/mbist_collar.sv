// ----------------------------------------------------------------
// mbist_collar.sv : test access and compare at one macro
// ----------------------------------------------------------------

module mbist_collar #(
    parameter int WIDTH = 64
) (
    input  logic             test_clock,
    input  logic             reset_n,
    input  logic [13:0]      command,
    output logic             fail,

    input  logic             function_read,
    input  logic             function_write,
    input  logic [7:0]       function_address,
    input  logic [WIDTH-1:0] function_data,

    output logic             read,
    output logic             write,
    output logic             test_read,
    output logic [7:0]       address,
    output logic [WIDTH-1:0] write_data,
    input  logic [WIDTH-1:0] read_data
);

    typedef struct packed {
        logic       select;
        logic       read;
        logic       write;
        logic       compare;
        logic       background;
        logic       polarity;
        logic [7:0] address;
    } command_t;

    typedef struct packed {
        logic compare;
        logic background;
        logic polarity;
        logic parity;
    } check_t;

    // Background word: solid, or alternating by bit and by address parity
    function automatic logic [WIDTH-1:0] pattern(input logic background, input logic polarity,
                                                 input logic parity);
        logic [WIDTH-1:0] word;

        for (int i = 0; i < WIDTH; i++) begin
            word[i] = (background & (i[0] ^ parity)) ^ polarity;
        end
        return word;
    endfunction

    // ---------------------------------------------------------------
    // Command register
    // ---------------------------------------------------------------

    command_t held;

    always_ff @(posedge test_clock) begin
        if (!reset_n) begin
            held <= '0;
        end else begin
            held <= command;
        end
    end

    // ---------------------------------------------------------------
    // Access select
    // ---------------------------------------------------------------

    assign read       = held.select ? held.read : function_read;
    assign write      = held.select ? held.write : function_write;
    assign test_read  = held.select & held.read;
    assign address    = held.select ? held.address : function_address;
    assign write_data = held.select ? pattern(held.background, held.polarity, held.address[0])
                                    : function_data;

    // ---------------------------------------------------------------
    // Compare
    // ---------------------------------------------------------------

    // The pin register holds a read's word two cycles after its command
    // arrived here, and it is judged in the cycle after.
    check_t [1:0] checks;

    always_ff @(posedge test_clock) begin
        if (!reset_n) begin
            checks <= '0;
            fail   <= 1'b0;
        end else begin
            checks[0] <= '{compare: held.select & held.compare, background: held.background,
                           polarity: held.polarity, parity: held.address[0]};
            checks[1] <= checks[0];
            fail      <= checks[1].compare
                       && (read_data != pattern(checks[1].background, checks[1].polarity, checks[1].parity));
        end
    end

endmodule
