`timescale 1ns/1ps
// GPIO directions, host and core outputs, synchronized inputs and test-mode directions (R6)
module test_gpio;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;

    localparam int LOG_Y = 'h010;

    bundle_list code;

    // The pins under a low and then a high pull, both taken while clk is high in one cycle.
    // In test mode the running core drives gpio[11:6] from chain ends, which change only at clk
    // edges, so a driven pin reads the same under both pulls and a floating one follows them.
    task automatic sample_pulled(output logic [11:0] with_low, output logic [11:0] with_high);
        realtime step;
        step = algieba_tb.clk_period_ns / 8.0 * 1ns;
        @(posedge algieba_tb.clk);
        #(step);
        algieba_tb.gpio_pull = 12'h000;
        #(step);
        with_low = algieba_tb.gpio_pins;
        algieba_tb.gpio_pull = 12'hFFF;
        #(step);
        with_high = algieba_tb.gpio_pins;
        algieba_tb.check(algieba_tb.clk === 1'b1, "gpio samples not within one clk high phase");
        algieba_tb.gpio_pull = 12'h000;
    endtask

    // Pins that follow the bench's weak pull are not driven by the chip
    task automatic check_driven(input logic [11:0] driven, input logic [11:0] level, input string what);
        logic [11:0] with_low;
        logic [11:0] with_high;
        sample_pulled(with_low, with_high);
        for (int pin = 0; pin < 12; pin++) begin
            if (algieba_tb.gpio_drive_enable[pin])
                continue;
            if (driven[pin])
                algieba_tb.check(with_low[pin] === level[pin] && with_high[pin] === level[pin],
                                 $sformatf("%s: gpio[%0d] not driven to %0d", what, pin, level[pin]));
            else
                algieba_tb.check(with_low[pin] === 1'b0 && with_high[pin] === 1'b1,
                                 $sformatf("%s: gpio[%0d] driven by the chip", what, pin));
        end
    endtask

    // The core writes GPIO_OUT twice and reports GPIO_IN and GPIO_OUT through Y
    function automatic void build();
        code = new();
        code.constants('{4, 5}, '{24'h000C3C, 24'h000F0F});
        void'(code.put(.lsu1(seta(0, LOG_Y))));
        void'(code.put(.alu(io_out(4, IO_GPIO_OUT))));
        code.nops(6);
        void'(code.put(.alu(io_in(6, IO_GPIO_IN))));
        void'(code.put(.alu(io_in(7, IO_GPIO_OUT))));
        code.nops(1);
        void'(code.put(.lsu1(st(0, PM_INC, 6))));
        void'(code.put(.alu(io_out(5, IO_GPIO_OUT))));
        void'(code.put(.seq(halt())));
        code.nops(2);
    endfunction

    // The core writes GPIO_OUT in every cycle of a long loop
    function automatic void build_busy_writer();
        int start;
        code = new();
        code.constants('{4}, '{24'h0000E0});
        start = code.put(.seq(loop(0, 1500)));
        code.nops(2);
        code.set_seq(start, loop(code.here(), 1500));
        void'(code.put(.alu(io_out(4, IO_GPIO_OUT))));
        void'(code.put(.seq(halt())));
        code.nops(2);
    endfunction

    // The core writes MBOX_OUT and halts
    function automatic void build_mailbox_writer();
        code = new();
        code.constants('{4}, '{24'h00C0DE});
        void'(code.put(.alu(io_out(4, IO_MBOX_OUT))));
        void'(code.put(.seq(halt())));
        code.nops(2);
    endfunction

    task automatic run();
        logic [31:0] value;
        logic [127:0] values[$];
        bit watching;
        int changes;

        // After reset every pin is an input
        check_driven(12'h000, 12'h000, "after reset");

        // Host outputs on some pins, bench drives the others
        algieba_tb.reg_write(H_GPIO_OUT, 32'h00000A5A);
        algieba_tb.reg_write(H_GPIO_DIR, 32'h00000F0F);
        check_driven(12'hF0F, 12'hA5A, "host outputs");
        algieba_tb.gpio_drive = 12'h060;
        algieba_tb.gpio_drive_enable = 12'h0F0;
        #(100ns);
        algieba_tb.expect_reg(H_GPIO_IN, 32'hFFFFFFFF, 32'h00000A6A, "GPIO_IN with host outputs and driven inputs");
        algieba_tb.gpio_drive = 12'h090;
        algieba_tb.wait_clk(3);
        #(1ns);
        algieba_tb.expect_reg(H_GPIO_IN, 32'hFFF, 32'hA9A, "GPIO_IN three clk cycles after a change");

        // Core outputs: the core writes GPIO_OUT and reads GPIO_IN
        build();
        algieba_tb.stop_core();
        algieba_tb.boot(code);
        algieba_tb.start_core();
        algieba_tb.wait_halted(20.0, "GPIO program");
        algieba_tb.read_memory(SPACE_Y, LOG_Y, 1, values);
        algieba_tb.check_equal("GPIO_IN seen by the core", values[0][47:24], 24'h000C9C);
        algieba_tb.check_equal("GPIO_OUT read by the core", values[0][23:0], 24'h000C3C);
        algieba_tb.expect_reg(H_GPIO_OUT, 32'hFFF, 32'hF0F, "GPIO_OUT written by the core");
        check_driven(12'hF0F, 12'hF0F, "core outputs");

        // Host write in cycles in which the core writes too, so the pins never show the host's value
        algieba_tb.gpio_drive_enable = 12'h000;
        algieba_tb.reg_write(H_GPIO_DIR, 32'h00000FFF);
        build_busy_writer();
        algieba_tb.stop_core();
        algieba_tb.boot(code);
        algieba_tb.start_core();
        fork
            wait (algieba_tb.gpio_pins === 12'h0E0);
            #(5us);
        join_any
        disable fork;
        algieba_tb.check(algieba_tb.gpio_pins === 12'h0E0, "core value on the pins");
        watching = 1;
        changes = 0;
        fork
            while (watching) begin
                @(algieba_tb.gpio_pins or watching);
                if (watching)
                    changes++;
            end
            begin
                algieba_tb.reg_write(H_GPIO_OUT, 32'h0000050F);
                algieba_tb.wait_halted(30.0, "core writing GPIO_OUT every cycle");
                watching = 0;
            end
        join
        algieba_tb.check(changes == 0, $sformatf("pins changed %0d times while core and host both wrote GPIO_OUT", changes));
        algieba_tb.expect_reg(H_GPIO_OUT, 32'hFFF, 32'h0E0, "core's GPIO_OUT kept over the host's");

        // Test mode, with gpio[5:0] inputs and gpio[11:6] outputs whatever GPIO_DIR holds
        algieba_tb.reg_write(H_GPIO_DIR, 32'h0000003F);
        algieba_tb.reg_write(H_GPIO_OUT, 32'h0000003F);
        check_driven(12'h03F, 12'h03F, "before test mode");

        // CORE_RESET stays set but resets nothing in test mode, so the core runs and raises spi_irq
        build_mailbox_writer();
        algieba_tb.stop_core();
        algieba_tb.boot(code);
        algieba_tb.reg_write(H_IRQ_ENABLE, IRQ_MBOX_OUT);
        algieba_tb.wait_clk(40);
        algieba_tb.check(algieba_tb.spi_irq === 1'b0, "spi_irq low with the core in core reset");
        algieba_tb.scan_en = 1'b0;
        algieba_tb.test_mode = 1'b1;
        algieba_tb.wait_clk(4);
        begin
            logic [11:0] with_low;
            logic [11:0] with_high;
            sample_pulled(with_low, with_high);
            algieba_tb.check_equal("gpio[5:0] follow the bench in test mode (R6)", with_low[5:0], 6'h00);
            algieba_tb.check_equal("gpio[5:0] follow the bench in test mode (R6)", with_high[5:0], 6'h3F);
            for (int pin = 6; pin < 12; pin++)
                algieba_tb.check(with_low[pin] === with_high[pin],
                                 $sformatf("test mode: gpio[%0d] follows the pull (%b then %b), not driven by the chip",
                                           pin, with_low[pin], with_high[pin]));
        end
        algieba_tb.wait_clk(20);
        algieba_tb.check(algieba_tb.spi_irq === 1'b1, "core released by test mode wrote MBOX_OUT");
        algieba_tb.test_mode = 1'b0;
        algieba_tb.wait_clk(4);
        check_driven(12'h03F, 12'h03F, "after test mode");

        // Leave the chip as after reset
        algieba_tb.chip_reset();
        algieba_tb.expect_reg(H_CHIP_ID, 32'hFFFFFFFF, CHIP_ID_VALUE, "SPI after test mode and reset");
        check_driven(12'h000, 12'h000, "after the last reset");
    endtask

endmodule
