// Asynchronous FIFO of eight words
//
// Each side keeps a binary pointer and its Gray-coded copy, one bit wider than
// the address, and sees the other side's Gray pointer through a two-flop
// synchronizer. The words are flops in the write domain, each behind its own
// clock gate, and the read side selects the head with its own pointer.
module async_fifo #(
    parameter int WIDTH = 29,
    // Side whose clock the count output is in: 1 read, 0 write
    parameter bit COUNT_ON_READ = 1'b1
) (
    input  logic             scan_en,

    // Write side
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] write_data,
    output logic             full,

    // Read side
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             pop,
    output logic [WIDTH-1:0] read_data,
    output logic             empty,

    // Read side's view of the storage: every word, the read pointer, and the
    // write pointer as it has crossed, which bounds the counted words
    output logic [7:0][WIDTH-1:0] words,
    output logic [3:0]       read_pointer,
    output logic [3:0]       counted_pointer,

    // Words held, as seen from the side chosen by COUNT_ON_READ
    output logic [3:0]       count
);

    logic [WIDTH-1:0] entry [8];
    logic [7:0]       entry_clk;

    logic [3:0] write_binary;
    logic [3:0] write_gray;
    logic [3:0] read_gray_synced;

    logic [3:0] read_binary;
    logic [3:0] read_gray;
    logic [3:0] write_gray_synced;

    logic       write_enable;
    logic       read_enable;

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        gray_to_binary[3] = gray[3];
        for (int i = 2; i >= 0; i--) begin
            gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // Write pointer
    assign full         = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
    assign write_enable = push && !full;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (write_enable) begin
            write_binary <= write_binary + 4'd1;
            write_gray   <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_synced)
    );

    // Storage
    for (genvar index = 0; index < 8; index++) begin : g_entry
        clock_gate u_gate (
            .clk       (write_clk),
            .enable    (write_enable && write_binary[2:0] == index),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[index])
        );

        logic [WIDTH-1:0] word;

        always_ff @(posedge entry_clk[index] or negedge write_rst_n) begin
            if (!write_rst_n) begin
                word <= '0;
            end else begin
                word <= write_data;
            end
        end

        assign entry[index] = word;
        assign words[index] = word;
    end

    // Read pointer
    assign empty       = read_gray == write_gray_synced;
    assign read_enable = pop && !empty;
    assign read_data   = entry[read_binary[2:0]];

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (read_enable) begin
            read_binary <= read_binary + 4'd1;
            read_gray   <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_synced)
    );

    assign read_pointer    = read_binary;
    assign counted_pointer = gray_to_binary(write_gray_synced);

    // Fill level
    if (COUNT_ON_READ) begin : g_read_count
        assign count = gray_to_binary(write_gray_synced) - read_binary;
    end else begin : g_write_count
        assign count = write_binary - gray_to_binary(read_gray_synced);
    end

endmodule
