// Race of the interface document decided in tdm: a status event against the clearing OUT
`timescale 1ns/1ps

module tdm_races_tb;

    localparam real CLK_PERIOD = 8.474;
    localparam int FIRST_EVENT_LIMIT = 4000;
    localparam int EVENT_GAP_LIMIT = 400;

    // The bit clock is ten core clocks (84.7 ns against 81.4 ns in use), toggled by the bench on
    // the core clock's falling edge. Every run then repeats the same phases, so an event that
    // crosses from the bit clock lands on the same core cycle in each run.
    localparam int BCLK_HALF = 5;

    localparam logic [7:0] IO_TDM_STATUS = 8'h04;

    logic clk = 1'b0;
    logic rst_n;
    logic tdm_reset;
    logic bclk;
    logic bclk_rst_n;
    logic fsync;
    logic [3:0] dout;

    logic io_read;
    logic io_write;
    logic [7:0] io_addr;
    logic [23:0] io_wdata;
    logic [23:0] io_rdata;

    logic frame_event;
    logic [3:0] status_flags;
    logic error_event;

    int cycle;
    int bclk_phase;
    string failure;

    // Calibration: the first flag to rise, the cycle of its first event and of the next one
    logic [3:0] flag_mask;
    int first_event;
    int second_event;

    always #(CLK_PERIOD / 2) clk = !clk;

    tdm dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .tdm_reset    (tdm_reset),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .bclk         (bclk),
        .bclk_rst_n   (bclk_rst_n),
        .fsync        (fsync),
        .din          (4'b0000),
        .dout         (dout),
        .io_read      (io_read),
        .io_write     (io_write),
        .io_addr      (io_addr),
        .io_wdata     (io_wdata),
        .io_rdata     (io_rdata),
        .frame_event  (frame_event),
        .status_flags (status_flags),
        .error_event  (error_event)
    );

    // One core clock cycle. The core's I/O bus rests on TDM_STATUS, so the flags [11:8] can be
    // read before the cycle's own access is driven 1 ns after the falling edge.
    task automatic next_cycle();
        @(negedge clk);
        cycle++;
        bclk_phase++;
        if (bclk_phase == BCLK_HALF) begin
            bclk = !bclk;
            bclk_phase = 0;
        end
        io_read = 1'b0;
        io_write = 1'b0;
        io_addr = IO_TDM_STATUS;
        io_wdata = 24'd0;
        #1;
    endtask

    function automatic logic [3:0] flags();
        return io_rdata[11:8];
    endfunction

    // Chip reset, TDM reset released, then one frame sync. With no core reads, the receive FIFO
    // fills and overflows from the third slot on, and the transmitter underruns before slot 0 of
    // the next frame.
    task automatic start_port();
        rst_n = 1'b0;
        bclk_rst_n = 1'b0;
        tdm_reset = 1'b1;
        fsync = 1'b0;
        bclk = 1'b0;
        bclk_phase = 0;
        cycle = 0;
        repeat (4) begin
            next_cycle();
        end
        rst_n = 1'b1;
        bclk_rst_n = 1'b1;
        repeat (20) begin
            next_cycle();
        end
        tdm_reset = 1'b0;
        repeat (100) begin
            next_cycle();
        end
        fsync = 1'b1;
        repeat (2 * BCLK_HALF) begin
            next_cycle();
        end
        fsync = 1'b0;
    endtask

    task automatic clear_flags(input logic [3:0] mask);
        io_write = 1'b1;
        io_addr = IO_TDM_STATUS;
        io_wdata = {12'd0, mask, 8'd0};
    endtask

    task automatic fail(input string message);
        if (failure == "") begin
            failure = message;
        end
    endtask

    // Waits for the flag to be seen set. The event was in the cycle before.
    task automatic wait_flag(input logic [3:0] mask, input int limit, output int event_cycle);
        int start;

        start = cycle;
        while ((flags() & mask) == 4'd0 && cycle - start < limit) begin
            next_cycle();
        end
        event_cycle = ((flags() & mask) != 4'd0) ? cycle - 1 : -1;
    endtask

    // Finds the first flag to rise and the cycles of its first two events. The flag is cleared
    // between them, so the second event shows.
    task automatic calibrate();
        logic [3:0] seen;

        start_port();
        while (flags() == 4'd0 && cycle < FIRST_EVENT_LIMIT) begin
            next_cycle();
        end
        seen = flags();
        if (seen == 4'd0 || $isunknown(seen)) begin
            fail($sformatf("calibration: no status flag rose in %0d cycles (flags %b)", cycle, seen));
            return;
        end
        flag_mask = seen & -seen;
        first_event = cycle - 1;

        next_cycle();
        clear_flags(flag_mask);
        next_cycle();
        next_cycle();
        if ((flags() & flag_mask) != 4'd0) begin
            fail("calibration: the next event came before the flag could be cleared");
            return;
        end
        wait_flag(flag_mask, EVENT_GAP_LIMIT, second_event);
        if (second_event < 0) begin
            fail("calibration: no second event");
            return;
        end
        $display("tdm_flag_clear calibration: flag mask %b, events in cycles %0d and %0d", flag_mask, first_event,
            second_event);
    endtask

    // The first event sets the flag. The clearing OUT is issued at N + clear_offset, where N is the
    // cycle of the second event.
    task automatic flag_scenario(input string scenario, input int clear_offset, input logic [3:0] expected_flag,
                                 input logic [3:0] expected_error);
        int event_cycle;
        int race_cycle;
        logic [3:0] flag_trace;
        logic [3:0] error_trace;

        start_port();
        wait_flag(flag_mask, FIRST_EVENT_LIMIT, event_cycle);
        if (event_cycle != first_event) begin
            fail($sformatf("%s: first event in cycle %0d, not %0d as in calibration", scenario, event_cycle,
                first_event));
            return;
        end

        race_cycle = second_event;
        flag_trace = 4'b0000;
        error_trace = 4'b0000;
        while (cycle < race_cycle + 3) begin
            next_cycle();
            if (cycle >= race_cycle) begin
                flag_trace = {flag_trace[2:0], (flags() & flag_mask) != 4'd0};
                error_trace = {error_trace[2:0], error_event};
            end
            if (cycle == race_cycle + clear_offset) begin
                clear_flags(flag_mask);
            end
        end
        $display("tdm_flag_clear %s: event in cycle %0d, flag %b, TDM_ERROR event %b", scenario, race_cycle,
            flag_trace, error_trace);
        if (flag_trace !== expected_flag) begin
            fail($sformatf("%s: flag after cycles N-1 to N+2 got %b, expected %b", scenario, flag_trace,
                expected_flag));
        end
        if (error_trace !== expected_error) begin
            fail($sformatf("%s: TDM_ERROR event after cycles N-1 to N+2 got %b, expected %b", scenario,
                error_trace, expected_error));
        end
    endtask

    initial begin
        failure = "";
        io_read = 1'b0;
        io_write = 1'b0;
        io_addr = IO_TDM_STATUS;
        io_wdata = 24'd0;

        calibrate();
        if (failure == "") begin
            flag_scenario("together", 0, 4'b1111, 4'b0100);
            flag_scenario("clear a cycle early", -1, 4'b0111, 4'b0100);
            flag_scenario("clear a cycle late", 1, 4'b1100, 4'b0000);
        end

        if (failure == "") begin
            $display("RACE tdm_flag_clear PASS");
        end else begin
            $display("RACE tdm_flag_clear FAIL: %s", failure);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("RACE BENCH TIMEOUT");
        $fatal(1, "tdm race bench did not finish");
    end

endmodule
