`timescale 1ns/1ps
// The transmitter's bit clock reset may change only at a tdm_bclk rising edge while rst_n is high
module tdm_reset_edge;

    realtime last_rise = -1.0;
    int changes = 0;

    always @(posedge algieba_tb.tdm_bclk)
        last_rise = $realtime;

    // The edge that clocks the reset flops may be processed after the reset
    // has changed in the same time step, so the check looks 1 ps later. The
    // first value after power-up and test mode, where rst_n passes straight
    // through, are not judged.
    task automatic judge(string name, logic level, logic previous);
        realtime changed;
        changed = $realtime;
        if (algieba_tb.rst_n !== 1'b1 || algieba_tb.test_mode !== 1'b0 || $isunknown(previous))
            return;
        changes++;
        #(1ps);
        if (last_rise != changed)
            $error("tdm_reset_edge: %s went %b at %t, %0.3f ns after the last tdm_bclk rising edge", name, level,
                   changed, (changed - last_rise) / 1ns);
    endtask

    logic fifo_reset_last;
    logic read_reset_last;

    always @(algieba_tb.dut.u_core.u_tdm.u_tx.fifo_rst_n) begin
        judge("u_tx.fifo_rst_n", algieba_tb.dut.u_core.u_tdm.u_tx.fifo_rst_n, fifo_reset_last);
        fifo_reset_last = algieba_tb.dut.u_core.u_tdm.u_tx.fifo_rst_n;
    end

    always @(algieba_tb.dut.u_core.u_tdm.u_tx_fifo.read_rst_n) begin
        judge("u_tx_fifo.read_rst_n", algieba_tb.dut.u_core.u_tdm.u_tx_fifo.read_rst_n, read_reset_last);
        read_reset_last = algieba_tb.dut.u_core.u_tdm.u_tx_fifo.read_rst_n;
    end

    final
        $display("tdm_reset_edge: %0d changes of the transmitter's bit clock reset with rst_n high", changes);

endmodule

bind algieba_tb tdm_reset_edge u_tdm_reset_edge ();
