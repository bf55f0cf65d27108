// TDM8 audio port with its two FIFOs and the core's I/O registers
//
// The receiver and transmitter run on the bit clock, and samples cross to the
// core clock through two asynchronous FIFOs. Frame syncs and the errors seen on
// the bit clock side cross as toggles. A TDM reset enters the bit clock side
// through a synchronizer, so that side enters and leaves reset at its own edges,
// and the core side follows it both ways. Neither side then sees the other's
// pointers jump, and the core never pushes into a FIFO whose other side is in
// reset.
module tdm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tdm_reset,
    input  logic        test_mode,
    input  logic        scan_en,

    // Bit clock side
    input  logic        bclk,
    input  logic        bclk_rst_n,
    input  logic        fsync,
    input  logic [3:0]  din,
    output logic [3:0]  dout,

    // Core I/O registers
    input  logic        io_read,
    input  logic        io_write,
    input  logic [7:0]  io_addr,
    input  logic [23:0] io_wdata,
    output logic [23:0] io_rdata,

    output logic        frame_event,
    output logic [3:0]  status_flags,
    output logic        error_event
);

    import dsp_pkg::IO_RX_DATA;
    import dsp_pkg::IO_RX_CHAN;
    import dsp_pkg::IO_TX_DATA;
    import dsp_pkg::IO_TX_CHAN;
    import dsp_pkg::IO_TDM_STATUS;

    logic        bclk_fifo_rst_n;
    logic        core_hold;
    logic        bclk_ready;
    logic        bclk_released;
    logic        clk_reset_in_n;
    logic        clk_fifo_rst_n;

    logic        frame_start;
    logic [7:0]  bit_index;
    logic [7:0]  bit_count;
    logic        locked;

    logic        rx_push;
    logic [28:0] rx_push_data;
    logic        rx_full;
    logic        rx_overflow;
    logic        rx_pop;
    logic [28:0] rx_head;
    logic        rx_empty;
    logic [3:0]  rx_count;

    logic        tx_push;
    logic        tx_full;
    logic [3:0]  tx_count;
    logic        tx_pop;
    logic [28:0] tx_head;
    logic [7:0][28:0] tx_words;
    logic [7:0][4:0]  tx_channels;
    logic [3:0]  tx_read_pointer;
    logic [3:0]  tx_counted_pointer;
    logic        tx_empty;
    logic        tx_underrun;
    logic        tx_late;

    logic [3:0]  event_toggle;
    logic [3:0]  event_synced;
    logic [3:0]  event_last;
    logic [3:0]  event_pulse;

    logic [4:0]  tx_channel;
    logic [3:0]  flag_set;
    logic [3:0]  flag_clear;
    logic [3:0]  flags;

    // TDM reset. Asserting it at once would clear active and the read pointer
    // between the captures of one bit clock edge, so the request is sampled
    // in tdm_bclk and both its edges take effect there. The core side enters
    // and leaves reset once the bit clock side's state has crossed back.
    reset_request_sync u_bclk_reset (
        .clk       (bclk),
        .rst_n     (bclk_rst_n),
        .request_n (!tdm_reset),
        .test_mode (test_mode),
        .rst_out_n (bclk_fifo_rst_n)
    );

    always_ff @(posedge bclk or negedge bclk_fifo_rst_n) begin
        if (!bclk_fifo_rst_n) begin
            bclk_ready <= 1'b0;
        end else begin
            bclk_ready <= 1'b1;
        end
    end

    sync_2ff u_bclk_ready_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (bclk_ready),
        .sync_out (bclk_released)
    );

    assign clk_reset_in_n = rst_n && (test_mode || bclk_released);

    reset_sync u_clk_reset (
        .clk       (clk),
        .rst_in_n  (clk_reset_in_n),
        .test_mode (test_mode),
        .rst_out_n (clk_fifo_rst_n)
    );

    // Until the core side is in reset, the core sees it as if it were
    assign core_hold = tdm_reset;

    // Bit clock side
    tdm_frame u_frame (
        .bclk        (bclk),
        .rst_n       (bclk_rst_n),
        .fsync       (fsync),
        .frame_start (frame_start),
        .bit_index   (bit_index),
        .bit_count   (bit_count),
        .locked      (locked)
    );

    tdm_rx u_rx (
        .bclk        (bclk),
        .rst_n       (bclk_fifo_rst_n),
        .scan_en     (scan_en),
        .frame_start (frame_start),
        .bit_index   (bit_index),
        .din         (din),
        .push        (rx_push),
        .push_data   (rx_push_data),
        .full        (rx_full),
        .overflow    (rx_overflow)
    );

    tdm_tx u_tx (
        .bclk       (bclk),
        .rst_n      (bclk_rst_n),
        .fifo_rst_n (bclk_fifo_rst_n),
        .scan_en    (scan_en),
        .locked     (locked),
        .bit_count  (bit_count),
        .empty      (tx_empty),
        .head       (tx_head),
        .channels   (tx_channels),
        .read_pointer    (tx_read_pointer),
        .counted_pointer (tx_counted_pointer),
        .pop        (tx_pop),
        .dout       (dout),
        .underrun   (tx_underrun),
        .late       (tx_late)
    );

    // Receive FIFO, bit clock to core clock
    async_fifo #(
        .WIDTH         (29),
        .COUNT_ON_READ (1'b1)
    ) u_rx_fifo (
        .scan_en     (scan_en),
        .write_clk   (bclk),
        .write_rst_n (bclk_fifo_rst_n),
        .push        (rx_push),
        .write_data  (rx_push_data),
        .full        (rx_full),
        .read_clk    (clk),
        .read_rst_n  (clk_fifo_rst_n),
        .pop         (rx_pop),
        .read_data   (rx_head),
        .empty       (rx_empty),
        .words       (),
        .read_pointer    (),
        .counted_pointer (),
        .count       (rx_count)
    );

    // Transmit FIFO, core clock to bit clock
    async_fifo #(
        .WIDTH         (29),
        .COUNT_ON_READ (1'b0)
    ) u_tx_fifo (
        .scan_en     (scan_en),
        .write_clk   (clk),
        .write_rst_n (clk_fifo_rst_n),
        .push        (tx_push),
        .write_data  ({io_wdata, tx_channel}),
        .full        (tx_full),
        .read_clk    (bclk),
        .read_rst_n  (bclk_fifo_rst_n),
        .pop         (tx_pop),
        .read_data   (tx_head),
        .empty       (tx_empty),
        .words       (tx_words),
        .read_pointer    (tx_read_pointer),
        .counted_pointer (tx_counted_pointer),
        .count       (tx_count)
    );

    for (genvar index = 0; index < 8; index++) begin : g_tx_channel
        assign tx_channels[index] = tx_words[index][4:0];
    end

    // Frame syncs and bit clock errors cross as toggles. They run on chip
    // reset alone, because a toggle cleared by a TDM reset would look like
    // an event on the core side.
    always_ff @(posedge bclk or negedge bclk_rst_n) begin
        if (!bclk_rst_n) begin
            event_toggle <= 4'd0;
        end else begin
            event_toggle <= event_toggle ^ {tx_late, tx_underrun, rx_overflow, frame_start};
        end
    end

    sync_2ff #(
        .WIDTH (4)
    ) u_event_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (event_toggle),
        .sync_out (event_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_last <= 4'd0;
        end else begin
            event_last <= event_synced;
        end
    end

    assign event_pulse = event_synced ^ event_last;
    assign frame_event = event_pulse[0];

    // Core I/O registers
    assign rx_pop  = io_read && io_addr == IO_RX_DATA && !core_hold;
    assign tx_push = io_write && io_addr == IO_TX_DATA && !core_hold;

    always_ff @(posedge clk or negedge clk_fifo_rst_n) begin
        if (!clk_fifo_rst_n) begin
            tx_channel <= 5'd0;
        end else if (core_hold) begin
            tx_channel <= 5'd0;
        end else if (io_write && io_addr == IO_TX_CHAN) begin
            tx_channel <= io_wdata[4:0];
        end else if (tx_push) begin
            tx_channel <= tx_channel + 5'd1;
        end
    end

    always_comb begin
        case (io_addr)
            IO_RX_DATA:    io_rdata = (rx_empty || core_hold) ? 24'd0 : rx_head[28:5];
            IO_RX_CHAN:    io_rdata = (rx_empty || core_hold) ? 24'h000020 : {19'd0, rx_head[4:0]};
            IO_TX_CHAN:    io_rdata = core_hold ? 24'd0 : {19'd0, tx_channel};
            IO_TDM_STATUS: io_rdata = core_hold ? 24'd0 : {12'd0, flags, tx_count, rx_count};
            default:       io_rdata = 24'd0;
        endcase
    end

    // Sticky status flags: RX_OVERFLOW, TX_UNDERRUN, TX_LATE, TX_OVERFLOW.
    // An event in the cycle of a clearing write leaves its flag set.
    assign flag_set   = core_hold ? 4'd0 : {tx_push && tx_full, event_pulse[3:1]};
    assign flag_clear = core_hold ? 4'hF : (io_write && io_addr == IO_TDM_STATUS) ? io_wdata[11:8] : 4'd0;

    always_ff @(posedge clk or negedge clk_fifo_rst_n) begin
        if (!clk_fifo_rst_n) begin
            flags       <= 4'd0;
            error_event <= 1'b0;
        end else begin
            flags       <= (flags & ~flag_clear) | flag_set;
            error_event <= |(flag_set & ~(flags & ~flag_clear));
        end
    end

    assign status_flags = core_hold ? 4'd0 : flags;

endmodule
