`timescale 1ns/1ps

module algieba_tb;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;
    import algieba_bench_model_pkg::*;

    // Pads
    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       tdm_bclk = 1'b0;
    logic       tdm_fsync;
    logic [3:0] tdm_din;
    wire  [3:0] tdm_dout;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire        spi_miso;
    wire        spi_irq;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    wire        core_run;

    // GPIO pins, each with a weak pull and a strong bench driver
    logic [11:0] gpio_pull = '0;
    logic [11:0] gpio_drive_enable = '0;
    logic [11:0] gpio_drive = '0;
    wire gpio_0, gpio_1, gpio_2, gpio_3, gpio_4, gpio_5;
    wire gpio_6, gpio_7, gpio_8, gpio_9, gpio_10, gpio_11;
    wire [11:0] gpio_pins = {gpio_11, gpio_10, gpio_9, gpio_8, gpio_7, gpio_6,
                             gpio_5, gpio_4, gpio_3, gpio_2, gpio_1, gpio_0};

    assign (weak0, weak1) gpio_0  = gpio_pull[0];
    assign (weak0, weak1) gpio_1  = gpio_pull[1];
    assign (weak0, weak1) gpio_2  = gpio_pull[2];
    assign (weak0, weak1) gpio_3  = gpio_pull[3];
    assign (weak0, weak1) gpio_4  = gpio_pull[4];
    assign (weak0, weak1) gpio_5  = gpio_pull[5];
    assign (weak0, weak1) gpio_6  = gpio_pull[6];
    assign (weak0, weak1) gpio_7  = gpio_pull[7];
    assign (weak0, weak1) gpio_8  = gpio_pull[8];
    assign (weak0, weak1) gpio_9  = gpio_pull[9];
    assign (weak0, weak1) gpio_10 = gpio_pull[10];
    assign (weak0, weak1) gpio_11 = gpio_pull[11];

    assign gpio_0  = gpio_drive_enable[0]  ? gpio_drive[0]  : 1'bz;
    assign gpio_1  = gpio_drive_enable[1]  ? gpio_drive[1]  : 1'bz;
    assign gpio_2  = gpio_drive_enable[2]  ? gpio_drive[2]  : 1'bz;
    assign gpio_3  = gpio_drive_enable[3]  ? gpio_drive[3]  : 1'bz;
    assign gpio_4  = gpio_drive_enable[4]  ? gpio_drive[4]  : 1'bz;
    assign gpio_5  = gpio_drive_enable[5]  ? gpio_drive[5]  : 1'bz;
    assign gpio_6  = gpio_drive_enable[6]  ? gpio_drive[6]  : 1'bz;
    assign gpio_7  = gpio_drive_enable[7]  ? gpio_drive[7]  : 1'bz;
    assign gpio_8  = gpio_drive_enable[8]  ? gpio_drive[8]  : 1'bz;
    assign gpio_9  = gpio_drive_enable[9]  ? gpio_drive[9]  : 1'bz;
    assign gpio_10 = gpio_drive_enable[10] ? gpio_drive[10] : 1'bz;
    assign gpio_11 = gpio_drive_enable[11] ? gpio_drive[11] : 1'bz;

    // spi_miso floats between frames, which the pull shows
    logic miso_pull = 1'b0;
    assign (weak0, weak1) spi_miso = miso_pull;

    algieba dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .tdm_bclk  (tdm_bclk),
        .tdm_fsync (tdm_fsync),
        .tdm_din   (tdm_din),
        .tdm_dout  (tdm_dout),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .spi_irq   (spi_irq),
        .gpio      ({gpio_11, gpio_10, gpio_9, gpio_8, gpio_7, gpio_6,
                     gpio_5, gpio_4, gpio_3, gpio_2, gpio_1, gpio_0}),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .core_run  (core_run)
    );

    // Drivers and monitors
    spi_host u_spi (
        .sclk (spi_sclk),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    tdm_source u_tdm_in (
        .bclk  (tdm_bclk),
        .fsync (tdm_fsync),
        .din   (tdm_din)
    );

    tdm_sink u_tdm_out (
        .bclk        (tdm_bclk),
        .dout        (tdm_dout),
        .frame_index (u_tdm_in.sampled_frame),
        .bit_index   (u_tdm_in.sampled_bit)
    );

    // Tests
    test_workload  u_workload ();
    test_mac       u_mac ();
    test_bypass    u_bypass ();
    test_sequencer u_sequencer ();
    test_halt      u_halt ();
    test_resets    u_resets ();
    test_spi       u_spi_test ();
    test_tdm       u_tdm_test ();
    test_tx_underrun u_tx_underrun ();
    test_bist      u_bist ();
    test_gpio      u_gpio ();

    // Clocks, started at unrelated phases. clk_hold stops clk low.
    real clk_period_ns = 8.474;
    real bclk_period_ns = 81.38;
    logic clk_hold = 1'b0;

    initial begin
        #(1.37ns);
        forever begin
            wait (!clk_hold);
            clk = 1'b1;
            #(clk_period_ns / 2.0 * 1ns);
            clk = 1'b0;
            #(clk_period_ns / 2.0 * 1ns);
        end
    end

    initial begin
        #(23.9ns);
        forever begin
            tdm_bclk = 1'b1;
            #(bclk_period_ns / 2.0 * 1ns);
            tdm_bclk = 1'b0;
            #(bclk_period_ns / 2.0 * 1ns);
        end
    end

    // Result bookkeeping
    int errors = 0;
    int checks = 0;
    int error_limit = 40;
    bench_model model;
    logic [31:0] control_shadow = CTL_CORE_RESET | CTL_TDM_RESET;

    function automatic void fail(string message);
        errors++;
        if (errors <= error_limit)
            $display("ERROR at %t: %s", $realtime, message);
    endfunction

    function automatic void check(bit condition, string message);
        checks++;
        if (!condition)
            fail(message);
    endfunction

    function automatic void check_equal(string what, logic [127:0] got, logic [127:0] expected);
        checks++;
        if (got !== expected)
            fail($sformatf("%s: got %0h, expected %0h", what, got, expected));
    endfunction

    function automatic void figure(string name, longint value);
        $display("FIGURE %s %0d", name, value);
    endfunction

    // Host access
    task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
        u_spi.reg_write(address, value);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
        u_spi.reg_read(address, value);
        check(u_spi.last_rx.size() >= 3 && u_spi.last_rx[0][5:0] == 6'h00 && u_spi.last_rx[1] == 8'h00
              && u_spi.last_rx[2] == 8'h00, "spi_miso not low during command, address and dummy bytes");
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register %02h is %08h, expected %08h under mask %08h",
                           what, address, value, expected, mask));
    endtask

    task automatic write_control(input logic [31:0] value);
        control_shadow = value & ~CTL_BIST_START;
        reg_write(H_CONTROL, value);
    endtask

    task automatic clear_irq(input logic [31:0] bits);
        reg_write(H_IRQ_STATUS, bits);
    endtask

    // Memory access mirrored into the reference model
    task automatic write_memory(input int space, input int word, input logic [127:0] values[$]);
        u_spi.mem_write(space, word, values);
        foreach (values[index]) begin
            int address;
            address = word + index;
            case (space)
                SPACE_P: model.pmem[address % 512] = values[index];
                SPACE_X: model.xmem[address % 1024] = values[index][47:0];
                default: model.ymem[address % 1024] = values[index][47:0];
            endcase
        end
    endtask

    task automatic read_memory(input int space, input int word, input int count, output logic [127:0] values[$]);
        u_spi.mem_read(space, word, count, values);
        check(u_spi.last_rx.size() >= 4 && u_spi.last_rx[0][5:0] == 6'h00 && u_spi.last_rx[1] == 8'h00
              && u_spi.last_rx[2] == 8'h00 && u_spi.last_rx[3] == 8'h00,
              "spi_miso not low during command, address and dummy bytes");
    endtask

    function automatic logic [127:0] model_word(int space, int address);
        case (space)
            SPACE_P: return model.pmem[address % 512];
            SPACE_X: return 128'(model.xmem[address % 1024]);
            default: return 128'(model.ymem[address % 1024]);
        endcase
    endfunction

    // Chip memory against the model after both ran the same program
    task automatic compare_memory(input int space, input int word, input int count, input string what);
        logic [127:0] values[$];
        read_memory(space, word, count, values);
        compare_words(space, word, values, what);
    endtask

    function automatic void compare_words(input int space, input int word, input logic [127:0] values[$],
                                          input string what);
        int mismatches;
        mismatches = 0;
        foreach (values[index]) begin
            logic [127:0] expected;
            checks++;
            expected = model_word(space, word + index);
            if (values[index] !== expected) begin
                mismatches++;
                if (mismatches <= 8)
                    fail($sformatf("%s: %s word %03h is %0h, model has %0h", what,
                                   space == SPACE_X ? "X" : space == SPACE_Y ? "Y" : "program",
                                   word + index, values[index], expected));
            end
        end
        if (mismatches > 8)
            fail($sformatf("%s: %0d more mismatches", what, mismatches - 8));
    endfunction

    // Chip reset
    task automatic chip_reset();
        rst_n = 1'b0;
        #(200ns);
        rst_n = 1'b1;
        control_shadow = CTL_CORE_RESET | CTL_TDM_RESET;
        #(100ns);
    endtask

    // Power-up reset. rst_n falls in test mode, where every internal reset
    // follows it, so that each reset net has an edge. Otherwise a flop whose
    // clock is stopped in reset (spi_sclk, a gated clock) keeps its start state
    // in simulation. Test mode ends before the release, which comes at 200 ns
    // with clk running, as in any other chip reset.
    task automatic power_up();
        test_mode = 1'b1;
        rst_n = 1'b1;
        #(10ns);
        rst_n = 1'b0;
        #(20ns);
        test_mode = 1'b0;
        #(170ns);
        rst_n = 1'b1;
        control_shadow = CTL_CORE_RESET | CTL_TDM_RESET;
        #(100ns);
    endtask

    task automatic boot(input bundle_list code, input int base = 0);
        logic [127:0] words[$];
        foreach (code.code[index])
            words.push_back(code.code[index]);
        write_memory(SPACE_P, base, words);
    endtask

    task automatic start_core();
        write_control(control_shadow & ~(CTL_CORE_RESET | CTL_HALT_REQ));
    endtask

    task automatic stop_core();
        write_control((control_shadow | CTL_CORE_RESET) & ~CTL_HALT_REQ);
    endtask

    task automatic wait_halted(input real timeout_us, input string what);
        logic [31:0] status;
        realtime limit;
        limit = $realtime + timeout_us * 1us;
        forever begin
            reg_read(H_STATUS, status);
            if (status[ST_HALTED])
                break;
            if ($realtime > limit) begin
                fail($sformatf("%s: core did not halt within %0.1f us", what, timeout_us));
                break;
            end
            #(1us);
        end
    endtask

    // Boot a program that ends in HALT, run it on the chip and on the model
    task automatic run_program(input bundle_list code, input string what, input int max_cycles = 20000);
        stop_core();
        $display("%s: %0d bundles", what, code.code.size());
        boot(code);
        model.request_halt(1'b0);
        model.reset_core();
        void'(model.run_until_halt(max_cycles));
        check(model.halted, $sformatf("%s: model did not halt within %0d cycles", what, max_cycles));
        start_core();
        wait_halted(max_cycles * clk_period_ns / 1000.0 + 20.0, what);
    endtask

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_tdm_bit(input int bit_position);
        @(posedge tdm_bclk);
        while (u_tdm_in.sampled_bit != bit_position)
            @(posedge tdm_bclk);
    endtask

    // Run selection and watchdog
    string test_name = "";
    real watchdog_us = 3000.0;

    initial begin : watchdog
        #(1ns);
        #(watchdog_us * 1us);
        $display("BENCH FAIL watchdog: %s still running at %t", test_name, $realtime);
        $finish;
    end

    initial begin : main
        real period;
        $timeformat(-9, 1, " ns", 0);
        model = new();
        if ($value$plusargs("period_ns=%f", period))
            clk_period_ns = period;
        void'($value$plusargs("test=%s", test_name));
        $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);
        if (test_name == "bist")
            u_bist.power_up();
        else
            power_up();

        case (test_name)
            "workload":  u_workload.run();
            "mac":       u_mac.run();
            "bypass":    u_bypass.run();
            "sequencer": u_sequencer.run();
            "halt":      u_halt.run();
            "resets":    u_resets.run();
            "spi":       u_spi_test.run();
            "tdm":       u_tdm_test.run();
            "tx_underrun": u_tx_underrun.run();
            "bist":      u_bist.run();
            "gpio":      u_gpio.run();
            default:     fail($sformatf("unknown test '%s'", test_name));
        endcase

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in %s", errors, test_name);
        $finish;
    end

endmodule
