`timescale 1ns/1ps
// Memory BIST over SPI, its start rules and refused accesses, and a pass on all ten SRAMs (R4)
module test_bist;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;

    // Pass 0 length and power window margin, in clk cycles
    localparam int PASS0_CYCLES = 10 * 512;
    localparam int PASS0_END_MARGIN = 200;

    task automatic wait_bist_done(input string what);
        logic [31:0] status;
        realtime limit;
        limit = $realtime + 200us;
        forever begin
            #(10us);
            algieba_tb.reg_read(H_STATUS, status);
            if (status[ST_BIST_DONE] || $realtime > limit)
                break;
        end
        algieba_tb.check(status[ST_BIST_DONE] && !status[ST_BIST_BUSY], {what, ": BIST did not finish"});
        algieba_tb.check_equal({what, ": BIST_PASS of all ten SRAMs"}, status[17:8], 10'h3FF);
    endtask

    // Power-up reset in test mode with clk stopped, so that only the asynchronous reset clears the
    // flops. Test mode bypasses the reset synchronizers, and two clk edges then fill them before
    // test mode ends.
    task automatic power_up();
        algieba_tb.clk_hold = 1'b1;
        algieba_tb.test_mode = 1'b1;
        algieba_tb.rst_n = 1'b1;
        #(10ns);
        algieba_tb.rst_n = 1'b0;
        #(200ns);
        algieba_tb.rst_n = 1'b1;
        #(20ns);
        algieba_tb.clk_hold = 1'b0;
        algieba_tb.wait_clk(2);
        #(1ns);
        algieba_tb.test_mode = 1'b0;
        algieba_tb.control_shadow = CTL_CORE_RESET | CTL_TDM_RESET;
        #(100ns);
    endtask

    task automatic run();
        logic [31:0] value;
        logic [127:0] values[$];
        bundle_list spin;
        realtime bist_start;

        // No BIST without a start: STATUS idle, and a word written now reads back
        algieba_tb.expect_reg(H_STATUS, 32'h3FF0C, 32'h0, "BIST idle and not done after reset");
        algieba_tb.write_memory(SPACE_Y, 'h155, '{128'h0000_5A5A_A5A5});
        algieba_tb.read_memory(SPACE_Y, 'h155, 1, values);
        algieba_tb.check_equal("Y write and read before any BIST", values[0], 128'h0000_5A5A_A5A5);

        // Start with the core in reset
        algieba_tb.reg_write(H_IRQ_ENABLE, IRQ_BIST_DONE);
        algieba_tb.reg_write(H_CONTROL, CTL_CORE_RESET | CTL_TDM_RESET | CTL_BIST_START);
        bist_start = $realtime;

        // Power window inside pass 0 (program 0, X0 and Y0). BIST starts within a few clk cycles of the
        // end of the write, on either side of the return, so the window opens 1 us after the return and
        // closes PASS0_END_MARGIN cycles short of a whole pass from it.
        algieba_tb.figure("bist_pass0_start_ns", longint'((bist_start + 1us) / 1ns));
        algieba_tb.figure("bist_pass0_end_ns",
                          longint'((bist_start + (PASS0_CYCLES - PASS0_END_MARGIN) * algieba_tb.clk_period_ns * 1ns) / 1ns));

        algieba_tb.expect_reg(H_STATUS, 32'h3FF0D, 32'h4, "STATUS while BIST runs");
        algieba_tb.expect_reg(H_CONTROL, 32'hF, CTL_CORE_RESET | CTL_TDM_RESET, "BIST_START reads 0");
        algieba_tb.check(algieba_tb.core_run === 1'b0, "core_run during BIST");

        // Refused while busy: memory access, a second start, clearing CORE_RESET
        algieba_tb.u_spi.mem_write(SPACE_Y, 'h010, '{128'h0000_1234_5678});
        algieba_tb.u_spi.mem_read(SPACE_X, 'h010, 1, values);
        algieba_tb.check_equal("memory read during BIST", values[0], 128'h0);
        algieba_tb.reg_write(H_CONTROL, CTL_CORE_RESET | CTL_TDM_RESET | CTL_BIST_START);
        algieba_tb.reg_write(H_CONTROL, CTL_TDM_RESET);
        #(1us);
        algieba_tb.check(algieba_tb.core_run === 1'b0, "core_run after clearing CORE_RESET during BIST");
        algieba_tb.expect_reg(H_CONTROL, CTL_CORE_RESET, CTL_CORE_RESET, "CORE_RESET cannot be cleared during BIST");
        algieba_tb.expect_reg(H_IRQ_STATUS, IRQ_SPI_ERROR, IRQ_SPI_ERROR, "SPI_ERROR for accesses during BIST");
        algieba_tb.clear_irq(IRQ_SPI_ERROR);
        algieba_tb.check(algieba_tb.spi_irq === 1'b0, "spi_irq before BIST is done");

        wait_bist_done("first BIST");
        algieba_tb.check(algieba_tb.spi_irq === 1'b1, "spi_irq for BIST_DONE");
        algieba_tb.expect_reg(H_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, "IRQ_STATUS.BIST_DONE");
        algieba_tb.clear_irq(IRQ_BIST_DONE);
        algieba_tb.control_shadow = CTL_CORE_RESET | CTL_TDM_RESET;
        algieba_tb.write_control(algieba_tb.control_shadow);

        // Memories work again in the first access after BIST
        algieba_tb.write_memory(SPACE_X, 'h3FF, '{128'h0000_ABCD_EF01});
        algieba_tb.read_memory(SPACE_X, 'h3FF, 1, values);
        algieba_tb.check_equal("X write and read after BIST", values[0], 128'h0000_ABCD_EF01);

        // A start while the core runs is refused
        spin = new();
        void'(spin.put(.seq(jmp(COND_ALWAYS, 0))));
        spin.nops(2);
        algieba_tb.boot(spin);
        algieba_tb.start_core();
        algieba_tb.reg_write(H_CONTROL, CTL_TDM_RESET | CTL_BIST_START);
        algieba_tb.expect_reg(H_STATUS, 32'hD, 32'h9, "BIST start refused while the core runs");
        algieba_tb.expect_reg(H_IRQ_STATUS, IRQ_SPI_ERROR, IRQ_SPI_ERROR, "SPI_ERROR for a refused start");
        algieba_tb.clear_irq(IRQ_SPI_ERROR);
        algieba_tb.check(algieba_tb.core_run === 1'b1, "core keeps running after a refused start");

        // A second run clears BIST_DONE and BIST_PASS while busy
        algieba_tb.stop_core();
        algieba_tb.reg_write(H_CONTROL, CTL_CORE_RESET | CTL_TDM_RESET | CTL_BIST_START);
        algieba_tb.expect_reg(H_STATUS, 32'h3FF0C, 32'h4, "BIST_DONE and BIST_PASS clear at the next start");
        wait_bist_done("second BIST");
        algieba_tb.clear_irq(IRQ_BIST_DONE);
        algieba_tb.reg_write(H_IRQ_ENABLE, 32'h0);
    endtask

endmodule
