// ----------------------------------------------------------------
// reference_store.sv : two reference banks of one cell
// ----------------------------------------------------------------

module reference_store (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        active_bank,
    input  logic        read,
    input  logic        read_window,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write,
    input  logic        write_bank,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        test_clock,
    input  logic [13:0] test_command,
    output logic [1:0]  test_fail
);

    logic [1:0]       bank_read;
    logic [1:0]       bank_window;
    logic [1:0]       bank_write;
    logic [1:0][7:0]  bank_address;
    logic [1:0][31:0] bank_data;
    logic [1:0]       data_bank;

    // Bank ports
    // Reads only go to the active bank and writes only to the idle one, so
    // the active bank alone steers each macro address.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_read[b]    = read & (active_bank == b[0]);
            bank_window[b]  = read_window & (active_bank == b[0]);
            bank_write[b]   = write & (write_bank == b[0]);
            bank_address[b] = (active_bank == b[0]) ? read_address : write_address;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        sram_reference u_sram (
            .clock        (clock),
            .scan_en      (scan_en),
            .read         (bank_read[b]),
            .read_window  (bank_window[b]),
            .write        (bank_write[b]),
            .address      (bank_address[b]),
            .write_data   (write_data),
            .read_data    (bank_data[b]),
            .test_clock   (test_clock),
            .reset_n      (reset_n),
            .test_command (test_command),
            .test_fail    (test_fail[b])
        );
    end

    // Read data select
    always_ff @(posedge clock) begin
        data_bank <= {data_bank[0], active_bank};
    end

    assign read_data = data_bank[1] ? bank_data[1] : bank_data[0];

endmodule
