`timescale 1ns/1ps
// Dual-channel 256-tap FIR on TDM lanes 0 and 1 of every slot, lanes 2 and 3 passed through
module test_workload;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;
    import algieba_bench_model_pkg::*;

    // Tables in X (taps split over the MACs) and delay lines in Y, 129 pairs each
    localparam int TABLE_EVEN = 'h000;
    localparam int TABLE_ODD  = 'h100;
    localparam int RING_A     = 'h000;
    localparam int RING_B     = 'h100;
    localparam int RING       = 129;
    localparam int FIR_TAPS   = 256;
    localparam int FIR_LOOP   = 126;

    // Frames streamed after the release of the TDM reset, and the bundle distance that CYCLES measures
    localparam int FRAMES = 5;
    localparam int EXPECTED_CYCLES = 134;

    bundle_list code;
    logic [23:0] coefficients[FIR_TAPS];

    // Input samples of the two FIR streams and of the pass-through lanes, by slot index from the first frame
    logic [23:0] stream[4][$];

    function automatic void make_coefficients();
        logic [23:0] state;
        state = LCG_SEED;
        for (int tap = 0; tap < FIR_TAPS; tap++) begin
            state = lcg_next(state);
            coefficients[tap] = coefficient_of_state(state);
        end
    endfunction

    // Output of one stream for its sample n, from the definition of the MAC and RDS
    function automatic logic [23:0] golden(int lane, int n);
        logic signed [56:0] sum;
        sum = '0;
        for (int tap = 0; tap < FIR_TAPS; tap++)
            if (n - tap >= 0)
                sum += 57'(product(coefficients[tap], stream[lane][n - tap]));
        return rndsat(sum);
    endfunction

    function automatic logic [23:0] model_golden(int lane, int n);
        logic [23:0] history[256];
        for (int tap = 0; tap < FIR_TAPS; tap++)
            history[tap] = (n - tap >= 0) ? stream[lane][n - tap] : '0;
        return algieba_model_pkg::fir_reference(coefficients, history);
    endfunction

    // One slot of the main loop. The odd copy moves both delay lines on by one pair and jumps back.
    function automatic void slot_iteration(int parity, int loop_start);
        int poll;
        int a_body;
        int b_body;

        // Wait for the four words of a slot
        poll = code.put(.alu(io_in(12, IO_TDM_STATUS)));
        code.nops(1);
        void'(code.put(.alu(alu_aux(ALU_SHL, 12, 12, 20))));
        code.nops(1);
        void'(code.put(.alu(alu_aux(ALU_SHRL, 12, 12, 22))));
        code.nops(1);
        void'(code.put(.seq(jmp(COND_EQ, poll))));
        code.nops(2);

        // Pop, write the new samples into the delay lines, start the pushes for two slots ahead
        void'(code.put(.alu(io_in(6 + parity, IO_RX_DATA))));
        void'(code.put(.alu(io_in(8 + parity, IO_RX_DATA))));
        void'(code.put(.alu(io_in(10, IO_RX_DATA)), .lsu1(st(0, PM_NONE, 6))));
        void'(code.put(.alu(io_in(11, IO_RX_DATA)), .lsu1(st(1, PM_NONE, 8))));
        void'(code.put(.alu(io_out(14, IO_TX_CHAN))));
        void'(code.put(.alu(io_in(12, IO_CYCLES))));

        // Stream A: 129 pairs into acc0 of both MACs
        a_body = code.here() + 3;
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2)), .seq(loop(a_body, FIR_LOOP)),
                       .alu(io_out(4, IO_TX_DATA))));
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2)), .alu(io_out(5, IO_TX_DATA))));
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2)), .alu(io_out(10, IO_TX_DATA)),
                       .mac0(mpy(0, 0, 2)), .mac1(mpy(0, 1, 3))));
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2)),
                       .mac0(mac(0, 0, 2)), .mac1(mac(0, 1, 3))));
        void'(code.put(.mac0(mac(0, 0, 2)), .mac1(mac(0, 1, 3)), .alu(io_out(11, IO_TX_DATA)),
                       .lsu1(parity ? ld(0, PM_INC, 30) : '0)));
        void'(code.put(.mac0(mac(0, 0, 2)), .mac1(mac(0, 1, 3)), .alu(addi(14, 14, 4))));

        // Stream B into acc1, with the readout of stream A in its second bundle
        b_body = code.here() + 3;
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(1, PM_DEC, 2)), .seq(loop(b_body, FIR_LOOP))));
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(1, PM_DEC, 2)), .mac0(rds(0, 4)),
                       .alu(alu(ALU_AND, 14, 14, 13))));
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(1, PM_DEC, 2)), .alu(io_in(15, IO_CYCLES)),
                       .mac0(mpy(1, 0, 2)), .mac1(mpy(1, 1, 3))));
        void'(code.put(.lsu0(ld(parity, PM_INC, 0)), .lsu1(ld(1, PM_DEC, 2)),
                       .mac0(mac(1, 0, 2)), .mac1(mac(1, 1, 3))));
        void'(code.put(.mac0(mac(1, 0, 2)), .mac1(mac(1, 1, 3)), .alu(alu(ALU_SUB, 12, 15, 12)),
                       .lsu1(parity ? ld(1, PM_INC, 30) : '0)));
        void'(code.put(.mac0(mac(1, 0, 2)), .mac1(mac(1, 1, 3))));
        void'(code.put(.alu(io_out(12, IO_MBOX_OUT)), .seq(parity ? jmp(COND_ALWAYS, loop_start) : '0)));
        void'(code.put(.mac0(rds(1, 5))));
        if (parity)
            code.nops(1);
    endfunction

    function automatic void build();
        int body;
        int loop_start;

        code = new();

        // Constants and address registers
        code.constants('{8, 10, 13, 14, 1, 4, 5}, '{LCG_SEED, LCG_STEP, 24'h00001F, 24'd8, 24'd0, 24'd0, 24'd0});
        void'(code.put(.lsu0(seta(0, TABLE_EVEN)), .lsu1(seta(0, RING_A))));
        void'(code.put(.lsu0(seta(1, TABLE_ODD)),  .lsu1(seta(1, RING_B))));
        void'(code.put(.lsu0(setl(0, RING)), .lsu1(setl(0, RING))));
        void'(code.put(.lsu0(setl(1, RING)), .lsu1(setl(1, RING))));

        // Clear both delay lines
        body = code.here() + 3;
        void'(code.put(.seq(loop(body + 1, RING))));
        code.nops(2);
        void'(code.put(.lsu1(st(0, PM_INC, 30))));
        void'(code.put(.lsu1(st(1, PM_INC, 30))));

        // Coefficient tables: even table pair j is (c[2j], c[2j-1]), odd table pair j is (c[2j+1], c[2j])
        body = code.here() + 3;
        void'(code.put(.seq(loop(body + 16, FIR_TAPS / 2))));
        code.nops(2);
        for (int half = 0; half < 2; half++) begin
            void'(code.put(.alu(alu_aux(ALU_SHL, 9, 8, 2))));
            code.nops(1);
            void'(code.put(.alu(alu(ALU_ADD, 8, 8, 9))));
            code.nops(1);
            void'(code.put(.alu(alu(ALU_ADD, 8, 8, 10))));
            code.nops(1);
            if (half == 0) begin
                void'(code.put(.alu(alu_aux(ALU_SHR, 0, 8, 7))));
                void'(code.put(.alu(alu_aux(ALU_SHR, 3, 8, 7))));
            end else begin
                void'(code.put(.alu(alu_aux(ALU_SHR, 2, 8, 7))));
            end
        end
        void'(code.put(.lsu0(st(0, PM_INC, 0))));
        void'(code.put(.lsu0(st(1, PM_INC, 2)), .alu(mov(1, 2))));
        void'(code.put(.alu(ldi(0, 0))));
        code.nops(1);
        void'(code.put(.lsu0(st(0, PM_INC, 0))));
        void'(code.put(.lsu0(st(1, PM_INC, 30))));

        // Ready for the host, then the slot loop
        void'(code.put(.alu(io_out(14, IO_MBOX_OUT))));
        loop_start = code.here();
        slot_iteration(0, loop_start);
        slot_iteration(1, loop_start);
    endfunction

    // The model gets the same input words in order and never waits
    task automatic check_model(input int slots);
        int limit;
        begin
            algieba_tb.model.request_halt(1'b0);
            algieba_tb.model.reset_core();
            algieba_tb.model.rx_words.delete();
            algieba_tb.model.tx_words.delete();
            algieba_tb.model.tx_channel = '0;
            for (int slot = 0; slot < slots; slot++)
                for (int lane = 0; lane < 4; lane++)
                    algieba_tb.model.rx_words.push_back({5'(4 * (slot % 8) + lane), stream[lane][slot]});
            limit = 4000 + 300 * slots;
            for (int cycle = 0; cycle < limit && algieba_tb.model.tx_words.size() < 4 * slots; cycle++)
                algieba_tb.model.step();
        end
        algieba_tb.check(algieba_tb.model.tx_words.size() >= 4 * slots,
                         $sformatf("model pushed %0d words for %0d slots", algieba_tb.model.tx_words.size(), slots));
        for (int slot = 1; slot < slots && 4 * slot < algieba_tb.model.tx_words.size(); slot++) begin
            logic [28:0] pushed;
            logic [4:0] channel;
            int index;
            for (int lane = 0; lane < 2; lane++) begin
                index = 4 * slot + lane;
                pushed = algieba_tb.model.tx_words[index];
                algieba_tb.check_equal($sformatf("model FIR stream %0d, sample %0d", lane, slot - 1),
                                       pushed[23:0], golden(lane, slot - 1));
                channel = 5'(4 * ((slot + 2) % 8) + lane);
                algieba_tb.check_equal($sformatf("model push channel, word %0d", index), pushed[28:24], channel);
            end
        end
    endtask

    task automatic run();
        int first_frame;
        int slots;
        logic [31:0] value;
        realtime start_time;
        int mismatches;

        make_coefficients();
        build();

        algieba_tb.stop_core();
        algieba_tb.boot(code);
        $display("workload: %0d bundles", code.code.size());
        algieba_tb.reg_write(H_IRQ_ENABLE, IRQ_MBOX_OUT);
        algieba_tb.start_core();

        // Initialisation takes about 2,600 cycles
        fork
            wait (algieba_tb.spi_irq === 1'b1);
            #(60us);
        join_any
        disable fork;
        algieba_tb.check(algieba_tb.spi_irq === 1'b1, "no ready word from the core");
        algieba_tb.reg_read(H_MBOX_OUT, value);
        algieba_tb.check_equal("ready word", value, 32'd8);
        algieba_tb.clear_irq(IRQ_MBOX_OUT);

        // Release the TDM reset in the first half of a frame, so that the next frame is the first
        algieba_tb.wait_tdm_bit(40);
        first_frame = algieba_tb.u_tdm_in.sampled_frame + 1;
        algieba_tb.write_control(32'h0);
        start_time = $realtime + (256 - algieba_tb.u_tdm_in.sampled_bit) * algieba_tb.bclk_period_ns * 1ns;
        algieba_tb.figure("fir_stream_start_ns", longint'(start_time / 1ns));

        wait (algieba_tb.u_tdm_out.frames_done >= first_frame + FRAMES - 1);
        algieba_tb.figure("fir_stream_end_ns", longint'($realtime / 1ns));

        // Input streams from the first frame on, each built in a local queue and
        // stored whole. Verilator 5.046 applies push_back on an element of a
        // fixed array of queues to a temporary copy when the array's size is not
        // a power of two, so the element form would break with another number
        // of lanes.
        slots = 8 * FRAMES;
        foreach (stream[lane]) begin
            logic [23:0] samples[$];
            for (int slot = 0; slot < slots; slot++)
                samples.push_back(algieba_tb.u_tdm_in.word(first_frame + slot / 8, 4 * (slot % 8) + lane));
            stream[lane] = samples;
            algieba_tb.check(stream[lane].size() == slots,
                             $sformatf("FIR stream %0d holds %0d samples, expected %0d", lane, stream[lane].size(), slots));
        end

        // Output slot j carries the FIR outputs of sample j-3 and the pass-through words of slot j-2
        mismatches = 0;
        for (int slot = 2; slot < slots; slot++) begin
            int frame;
            frame = first_frame + slot / 8;
            for (int lane = 0; lane < 4; lane++) begin
                logic [23:0] expected;
                logic [23:0] got;
                int channel;
                channel = 4 * (slot % 8) + lane;
                if (lane < 2)
                    expected = (slot >= 3) ? golden(lane, slot - 3) : '0;
                else
                    expected = stream[lane][slot - 2];
                got = algieba_tb.u_tdm_out.word(frame, channel);
                if (got !== expected || algieba_tb.u_tdm_out.tail(frame, channel)) begin
                    mismatches++;
                    if (mismatches <= 10)
                        algieba_tb.fail($sformatf("TDM out frame %0d channel %0d: got %06h, expected %06h%s",
                                                  frame - first_frame, channel, got, expected,
                                                  algieba_tb.u_tdm_out.tail(frame, channel) ? ", last 8 bits not zero" : ""));
                end
                algieba_tb.checks++;
            end
        end
        if (mismatches > 10)
            algieba_tb.fail($sformatf("%0d more TDM output mismatches", mismatches - 10));

        // Golden against the model's own FIR reference
        for (int n = 0; n < slots; n += 7)
            algieba_tb.check_equal($sformatf("model FIR reference, sample %0d", n), model_golden(0, n), golden(0, n));

        // Cycles for one output, and no overflow or late word while streaming
        algieba_tb.reg_read(H_MBOX_OUT, value);
        algieba_tb.figure("fir256_cycles", value[23:0]);
        algieba_tb.check_equal("CYCLES from the first FIR bundle to the RDS result", value[23:0], 24'(EXPECTED_CYCLES));
        algieba_tb.reg_read(H_TDM_STATUS, value);
        algieba_tb.check(!value[TDM_RX_OVERFLOW] && !value[TDM_TX_OVERFLOW] && !value[TDM_TX_LATE],
                         $sformatf("TDM status %03h after streaming", value[11:0]));

        check_model(slots);
    endtask

endmodule
