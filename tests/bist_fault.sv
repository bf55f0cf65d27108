// Memory BIST fault case on a netlist: bit 17 of Y bank 2's read data stuck at 0
module bist_fault;

    initial begin
        if (!$test$plusargs("no_fault"))
            force algieba_tb.dut.\u_core.u_mem.u_ymem_2.u_sram .A_DOUT[17] = 1'b0;
    end

endmodule

bind algieba_tb bist_fault u_bist_fault ();
