// gpio[7]'s pad output enable held off in test mode, by its name in the layout's netlist
module gpio_pad_oe_off;

    initial begin
        if ($test$plusargs("no_force"))
            $display("gpio_pad_oe_off: nothing forced (+no_force)");
        else
            forever begin
                @(posedge algieba_tb.test_mode);
                force algieba_tb.dut.\u_pad_gpio_7.u_cell .c2p_en = 1'b0;
                $display("gpio_pad_oe_off: c2p_en of u_pad_gpio_7.u_cell held low from %t (bench-only force)",
                         $realtime);
                @(negedge algieba_tb.test_mode);
                release algieba_tb.dut.\u_pad_gpio_7.u_cell .c2p_en;
            end
    end

endmodule

bind algieba_tb gpio_pad_oe_off u_gpio_pad_oe_off ();
