// Races of the interface document decided in host_regs: HALT against a clearing CONTROL write,
// and the two mailbox hand-overs
`timescale 1ns/1ps

module host_regs_races_tb;

    localparam real CLK_PERIOD = 8.474;
    localparam int MAX_LATENCY = 12;
    localparam int LEAD_CYCLES = 10;

    // Host registers
    localparam logic [7:0] REG_CONTROL  = 8'h01;
    localparam logic [7:0] REG_MBOX_IN  = 8'h05;
    localparam logic [7:0] REG_MBOX_OUT = 8'h06;
    localparam logic [7:0] REG_GPIO_DIR = 8'h07;

    // Core I/O registers
    localparam logic [7:0] IO_MBOX_IN     = 8'h08;
    localparam logic [7:0] IO_MBOX_OUT    = 8'h09;
    localparam logic [7:0] IO_MBOX_STATUS = 8'h0A;

    localparam logic [23:0] OLD_WORD = 24'h5A0F31;
    localparam logic [23:0] NEW_WORD = 24'hA3C6E9;

    logic clk = 1'b0;
    logic rst_n;

    logic spi_request_toggle;
    logic spi_request_write;
    logic spi_request_memory;
    logic spi_request_error;
    logic spi_request_taken;
    logic [1:0] spi_request_space;
    logic [9:0] spi_request_address;
    logic [23:0] spi_write_data;
    logic spi_cs_n;
    logic [127:0] spi_read_data;

    logic host_req;
    logic host_we;
    logic [1:0] host_space;
    logic [9:0] host_addr;
    logic bist_start;
    logic core_reset;
    logic halt_req;
    logic tdm_reset;
    logic halt_set;
    logic mbox_in_full;

    logic io_read;
    logic io_write;
    logic [7:0] io_addr;
    logic [23:0] io_wdata;
    logic [23:0] io_rdata;

    logic [11:0] gpio_dir;
    logic [11:0] gpio_out;
    logic spi_irq;
    logic core_run;

    int cycle;
    string failure;

    always #(CLK_PERIOD / 2) clk = !clk;

    host_regs dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .spi_request_toggle  (spi_request_toggle),
        .spi_request_write   (spi_request_write),
        .spi_request_memory  (spi_request_memory),
        .spi_request_error   (spi_request_error),
        .spi_request_taken   (spi_request_taken),
        .spi_request_space   (spi_request_space),
        .spi_request_address (spi_request_address),
        .spi_write_data      (spi_write_data),
        .spi_cs_n            (spi_cs_n),
        .spi_read_data       (spi_read_data),
        .host_req            (host_req),
        .host_we             (host_we),
        .host_space          (host_space),
        .host_addr           (host_addr),
        .host_done           (1'b0),
        .host_rdata          (128'd0),
        .bist_start          (bist_start),
        .bist_busy           (1'b0),
        .bist_done           (1'b0),
        .bist_pass           (10'd0),
        .core_reset          (core_reset),
        .halt_req            (halt_req),
        .tdm_reset           (tdm_reset),
        .halt_set            (halt_set),
        .halted              (1'b0),
        .pc                  (9'd0),
        .mbox_in_full        (mbox_in_full),
        .io_read             (io_read),
        .io_write            (io_write),
        .io_addr             (io_addr),
        .io_wdata            (io_wdata),
        .io_rdata            (io_rdata),
        .tdm_flags           (4'd0),
        .tdm_error           (1'b0),
        .gpio_dir            (gpio_dir),
        .gpio_out            (gpio_out),
        .gpio_in             (12'd0),
        .spi_irq             (spi_irq),
        .core_run            (core_run)
    );

    // One clock cycle. Inputs are driven 1 ns after the falling edge, so the rising edge that ends
    // the cycle takes them. The core's I/O bus is left on MBOX_STATUS, which a read does not change,
    // so the full flags can be seen through it before the cycle's own access is driven.
    task automatic next_cycle();
        @(negedge clk);
        cycle++;
        halt_set = 1'b0;
        io_read = 1'b0;
        io_write = 1'b0;
        io_addr = IO_MBOX_STATUS;
        #1;
    endtask

    task automatic reset_dut();
        rst_n = 1'b0;
        spi_cs_n = 1'b1;
        spi_request_toggle = 1'b0;
        spi_request_write = 1'b0;
        spi_request_memory = 1'b0;
        spi_request_error = 1'b0;
        spi_request_taken = 1'b0;
        spi_request_space = 2'd0;
        spi_request_address = 10'd0;
        spi_write_data = 24'd0;
        io_wdata = 24'd0;
        repeat (3) next_cycle();
        rst_n = 1'b1;
        spi_cs_n = 1'b0;
        repeat (4) next_cycle();
    endtask

    // A request of the SPI side. Its fields hold until the next one, as the SPI slave's do.
    task automatic host_request(input logic write, input logic taken, input logic [7:0] address,
                                input logic [23:0] data);
        spi_request_write = write;
        spi_request_memory = 1'b0;
        spi_request_error = 1'b0;
        spi_request_taken = taken;
        spi_request_space = 2'd0;
        spi_request_address = {2'b00, address};
        spi_write_data = data;
        spi_request_toggle = !spi_request_toggle;
    endtask

    task automatic fail(input string message);
        if (failure == "") begin
            failure = message;
        end
    endtask

    task automatic check_trace(input string scenario, input string what, input logic [3:0] got,
                               input logic [3:0] expected);
        if (got !== expected) begin
            fail($sformatf("%s: %s after cycles E-1 to E+2 got %b, expected %b", scenario, what, got,
                expected));
        end
    endtask

    task automatic check_word(input string scenario, input string what, input logic [23:0] got,
                              input logic [23:0] expected);
        if (got !== expected) begin
            fail($sformatf("%s: %s got %h, expected %h", scenario, what, got, expected));
        end
    endtask

    task automatic verdict(input string race);
        if (failure == "") begin
            $display("RACE %s PASS", race);
        end else begin
            $display("RACE %s FAIL: %s", race, failure);
        end
        failure = "";
    endtask

    // HALT_REQ is set by the host, then cleared by a CONTROL write that acts in cycle E. The core's
    // HALT is issued at E + halt_offset.
    task automatic halt_scenario(input string scenario, input int halt_offset, input logic [3:0] expected);
        int start;
        int latency;
        int race_cycle;
        logic [3:0] trace;

        reset_dut();
        host_request(1'b1, 1'b0, REG_CONTROL, 24'h000002);
        start = cycle;
        while (halt_req !== 1'b1 && cycle - start <= MAX_LATENCY) begin
            next_cycle();
        end
        if (halt_req !== 1'b1) begin
            fail($sformatf("%s: the CONTROL write setting HALT_REQ was not seen", scenario));
            return;
        end
        latency = cycle - 1 - start;

        race_cycle = cycle + LEAD_CYCLES;
        trace = 4'b0000;
        while (cycle < race_cycle + 3) begin
            next_cycle();
            if (cycle >= race_cycle) begin
                trace = {trace[2:0], halt_req};
            end
            if (cycle == race_cycle - latency) begin
                host_request(1'b1, 1'b0, REG_CONTROL, 24'h000000);
            end
            if (cycle == race_cycle + halt_offset) begin
                halt_set = 1'b1;
            end
        end
        $display("halt_req_clear %s: write latency %0d, HALT_REQ %b", scenario, latency, trace);
        check_trace(scenario, "HALT_REQ", trace, expected);
    endtask

    // MBOX_IN holds OLD_WORD and is full. The host writes NEW_WORD, acting in cycle E, and the core
    // reads MBOX_IN at E + read_offset.
    task automatic mbox_in_scenario(input string scenario, input int read_offset, input logic [3:0] expected,
                                    input logic [23:0] expected_word);
        int start;
        int latency;
        int race_cycle;
        logic [3:0] trace;
        logic [23:0] core_word;
        logic [23:0] stored_word;

        reset_dut();
        host_request(1'b1, 1'b0, REG_MBOX_IN, OLD_WORD);
        start = cycle;
        while (mbox_in_full !== 1'b1 && cycle - start <= MAX_LATENCY) begin
            next_cycle();
        end
        if (mbox_in_full !== 1'b1) begin
            fail($sformatf("%s: the first MBOX_IN write was not seen", scenario));
            return;
        end
        latency = cycle - 1 - start;

        race_cycle = cycle + LEAD_CYCLES;
        trace = 4'b0000;
        core_word = 24'hxxxxxx;
        while (cycle < race_cycle + 3) begin
            next_cycle();
            if (cycle >= race_cycle) begin
                trace = {trace[2:0], mbox_in_full};
            end
            if (cycle == race_cycle - latency) begin
                host_request(1'b1, 1'b0, REG_MBOX_IN, NEW_WORD);
            end
            if (cycle == race_cycle + read_offset) begin
                io_read = 1'b1;
                io_addr = IO_MBOX_IN;
                #1;
                core_word = io_rdata;
            end
        end

        // The word left for the core, seen without a read
        io_addr = IO_MBOX_IN;
        #1;
        stored_word = io_rdata;

        $display("mbox_in_read %s: write latency %0d, MBOX_IN_FULL %b, core read %h, MBOX_IN then %h",
            scenario, latency, trace, core_word, stored_word);
        check_trace(scenario, "MBOX_IN_FULL", trace, expected);
        check_word(scenario, "word read by the core", core_word, expected_word);
        check_word(scenario, "MBOX_IN after both", stored_word, NEW_WORD);
    endtask

    // The core has written OLD_WORD, and the host has read MBOX_OUT. The request that reports the
    // word as taken acts in cycle E, and the core writes NEW_WORD at E + write_offset. Full is
    // checked for all four cycles only when check_full is set.
    task automatic mbox_out_scenario(input string scenario, input int write_offset, input logic check_full,
                                     input logic [3:0] expected);
        int start;
        int latency;
        int race_cycle;
        logic [3:0] trace;
        logic [23:0] host_word;
        logic [23:0] later_word;

        reset_dut();
        io_write = 1'b1;
        io_addr = IO_MBOX_OUT;
        io_wdata = OLD_WORD;
        next_cycle();

        host_request(1'b0, 1'b0, REG_MBOX_OUT, 24'd0);
        start = cycle;
        while (spi_read_data[31:0] !== {8'd0, OLD_WORD} && cycle - start <= MAX_LATENCY) begin
            next_cycle();
        end
        if (spi_read_data[31:0] !== {8'd0, OLD_WORD}) begin
            fail($sformatf("%s: the MBOX_OUT read request returned %h", scenario, spi_read_data[31:0]));
            return;
        end
        latency = cycle - 1 - start;

        // The SPI side loads its shift register from the held data before it reports the take
        race_cycle = cycle + LEAD_CYCLES;
        trace = 4'b0000;
        host_word = 24'hxxxxxx;
        while (cycle < race_cycle + 3) begin
            next_cycle();
            if (cycle >= race_cycle) begin
                trace = {trace[2:0], io_rdata[1]};
            end
            if (cycle == race_cycle - latency) begin
                host_word = spi_read_data[23:0];
                host_request(1'b0, 1'b1, REG_GPIO_DIR, 24'd0);
            end
            if (cycle == race_cycle + write_offset) begin
                io_write = 1'b1;
                io_addr = IO_MBOX_OUT;
                io_wdata = NEW_WORD;
            end
        end

        // A second read of MBOX_OUT finds the core's new word
        host_request(1'b0, 1'b0, REG_MBOX_OUT, 24'd0);
        repeat (latency + 2) begin
            next_cycle();
        end
        later_word = spi_read_data[23:0];

        $display("mbox_out_take %s: request latency %0d, MBOX_OUT_FULL %b, host read %h, MBOX_OUT then %h",
            scenario, latency, trace, host_word, later_word);
        if (check_full) begin
            check_trace(scenario, "MBOX_OUT_FULL", trace, expected);
        end else if (trace[3] !== 1'b1) begin
            fail($sformatf("%s: MBOX_OUT_FULL after cycle E-1 got %b, expected 1", scenario, trace[3]));
        end
        check_word(scenario, "word taken by the host", host_word, OLD_WORD);
        check_word(scenario, "MBOX_OUT afterwards", later_word, NEW_WORD);
    endtask

    initial begin
        cycle = 0;
        failure = "";
        halt_set = 1'b0;
        io_read = 1'b0;
        io_write = 1'b0;
        io_addr = IO_MBOX_STATUS;

        // HALT and a clearing CONTROL write
        halt_scenario("together", 0, 4'b1111);
        halt_scenario("halt a cycle early", -1, 4'b1000);
        halt_scenario("halt a cycle late", 1, 4'b1011);
        verdict("halt_req_clear");

        // Host write of MBOX_IN and core read
        mbox_in_scenario("together", 0, 4'b1111, OLD_WORD);
        mbox_in_scenario("read a cycle early", -1, 4'b0111, OLD_WORD);
        mbox_in_scenario("read a cycle late", 1, 4'b1100, NEW_WORD);
        verdict("mbox_in_read");

        // Core write of MBOX_OUT and the host's take. The interface document gives no outcome for
        // full when the write comes a cycle before the take, so only its earlier value is checked.
        mbox_out_scenario("together", 0, 1'b1, 4'b1111);
        mbox_out_scenario("write a cycle late", 1, 1'b1, 4'b1011);
        mbox_out_scenario("write a cycle early", -1, 1'b0, 4'b1111);
        verdict("mbox_out_take");

        $finish;
    end

    initial begin
        #1ms;
        $display("RACE BENCH TIMEOUT");
        $fatal(1, "host_regs race bench did not finish");
    end

endmodule
