`timescale 1ns/1ps
// TDM receive order of all 32 channels, transmit with late, early and missing words, and overflows
module test_tdm;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;

    localparam int SCRIPT_X = 'h200;
    localparam int LOG_Y = 'h200;
    localparam int TAIL_Y = 'h2F0;
    localparam int ITERATIONS = 20;
    localparam int SCRIPT_ENTRIES = 73;

    bundle_list code;

    // Pushes of each slot iteration: {channel, sample}
    logic [28:0] pushes[ITERATIONS][$];

    function automatic logic [23:0] sample_of(int slot, int lane);
        return 24'h100000 + 24'(slot * 24'h000100) + 24'(lane);
    endfunction

    function automatic logic [28:0] normal(int slot, int lane);
        return {5'(4 * (slot % 8) + lane), sample_of(slot, lane)};
    endfunction

    // Iteration i runs after slot i is received and feeds slot i+2. The
    // entries of an iteration are built in a local queue and then copied,
    // because in Verilator 5.046 push_back on pushes[iteration] in these loops
    // piled entries up from one iteration to the next.
    function automatic void make_script();
        foreach (pushes[iteration]) begin
            logic [28:0] entries[$];
            case (iteration)
                6:  for (int lane = 0; lane < 3; lane++)
                        entries.push_back(normal(iteration + 2, lane));
                7: begin
                    entries.push_back({5'((4 * ((iteration + 2) % 8) + 29) % 32), 24'h7A7A7A});
                    for (int lane = 0; lane < 4; lane++)
                        entries.push_back(normal(iteration + 2, lane));
                end
                8:  entries.push_back({5'(4 * ((iteration + 3) % 8)), 24'h0E0E0E});
                11, 13: ;
                12: begin
                    for (int lane = 0; lane < 4; lane++)
                        entries.push_back(normal(iteration + 2, lane));
                    for (int lane = 0; lane < 4; lane++)
                        entries.push_back(normal(iteration + 3, lane));
                    for (int lane = 0; lane < 2; lane++)
                        entries.push_back(normal(iteration + 4, lane));
                end
                14: for (int lane = 2; lane < 4; lane++)
                        entries.push_back(normal(iteration + 2, lane));
                default:
                    for (int lane = 0; lane < 4; lane++)
                        entries.push_back(normal(iteration + 2, lane));
            endcase
            pushes[iteration] = entries;
        end
    endfunction

    // Transmit rule of the specification, one window per slot. Iteration i pushes after the window of slot i+1.
    logic [23:0] expected_out[ITERATIONS + 2][4];
    bit flag_underrun;
    bit flag_late;
    bit flag_overflow;

    function automatic void emulate();
        logic [28:0] fifo[$];
        flag_underrun = 0;
        flag_late = 0;
        flag_overflow = 0;
        for (int slot = 0; slot < ITERATIONS + 2; slot++) begin
            int lane;
            lane = 0;
            for (int action = 0; action < 8 && lane < 4; action++) begin
                int expected_channel;
                int head;
                expected_channel = 4 * (slot % 8) + lane;
                if (fifo.size() == 0) begin
                    expected_out[slot][lane] = '0;
                    flag_underrun = 1;
                    lane++;
                    continue;
                end
                head = fifo[0][28:24];
                if (head == expected_channel) begin
                    expected_out[slot][lane] = fifo.pop_front();
                    lane++;
                end else if ((expected_channel - head + 32) % 32 >= 1 && (expected_channel - head + 32) % 32 <= 16) begin
                    void'(fifo.pop_front());
                    flag_late = 1;
                end else begin
                    expected_out[slot][lane] = '0;
                    flag_underrun = 1;
                    lane++;
                end
            end
            for (; lane < 4; lane++)
                expected_out[slot][lane] = '0;
            if (slot >= 1 && slot - 1 < ITERATIONS)
                foreach (pushes[slot - 1][index]) begin
                    if (fifo.size() == 8)
                        flag_overflow = 1;
                    else
                        fifo.push_back(pushes[slot - 1][index]);
                end
        end
    endfunction

    function automatic void build();
        int outer;
        int poll;
        int pops;
        int entries;

        code = new();
        code.constants('{13, 14}, '{24'h000F00, 24'h000013});
        void'(code.put(.lsu0(seta(1, SCRIPT_X)), .lsu1(seta(0, LOG_Y))));
        void'(code.put(.alu(io_out(13, IO_MBOX_OUT))));

        outer = code.put(.seq(loop(0, ITERATIONS)));
        code.nops(2);

        // Four words of a slot into the log
        poll = code.put(.alu(io_in(12, IO_TDM_STATUS)));
        code.nops(1);
        void'(code.put(.alu(alu_aux(ALU_SHL, 12, 12, 20))));
        code.nops(1);
        void'(code.put(.alu(alu_aux(ALU_SHRL, 12, 12, 22))));
        code.nops(1);
        void'(code.put(.seq(jmp(COND_EQ, poll))));
        code.nops(2);
        pops = code.put(.seq(loop(0, 4)));
        code.nops(2);
        void'(code.put(.alu(io_in(4, IO_RX_CHAN))));
        void'(code.put(.alu(io_in(5, IO_RX_DATA))));
        code.nops(1);
        void'(code.put(.lsu1(st(0, PM_INC, 4))));
        code.set_seq(pops, loop(code.here() - 1, 4));

        // Script entries of this iteration, counted by LOOP_COUNT
        void'(code.put(.lsu0(ld(1, PM_INC, 6))));
        code.nops(1);
        void'(code.put(.alu(io_out(6, IO_LOOP_COUNT))));
        code.nops(1);
        entries = code.put(.seq(loop_by_register(0)));
        code.nops(2);
        void'(code.put(.lsu0(ld(1, PM_INC, 8))));
        code.nops(1);
        void'(code.put(.alu(io_out(8, IO_TX_CHAN))));
        code.nops(1);
        void'(code.put(.alu(io_out(9, IO_TX_DATA))));
        code.set_seq(entries, loop_by_register(code.here() - 1));
        code.set_seq(outer, loop(code.here(), ITERATIONS));
        code.nops(1);

        // The last iteration ends while the next slot's fetch window runs, and a
        // TX event of that window could land between the clear and the read
        // behind it. We read and clear just after a frame sync instead, about
        // 20 bit clocks before the next window. The first WAIT takes the event
        // that earlier frames left pending.
        void'(code.put(.seq(wait_frame())));
        void'(code.put(.seq(wait_frame())));

        // Status flags, clear of the flags, TX_CHAN written, pushed and read
        void'(code.put(.alu(io_in(10, IO_TDM_STATUS))));
        void'(code.put(.alu(io_out(13, IO_TDM_STATUS))));
        code.nops(1);
        void'(code.put(.alu(io_in(11, IO_TDM_STATUS))));
        void'(code.put(.alu(io_out(14, IO_TX_CHAN))));
        code.nops(1);
        void'(code.put(.alu(io_in(6, IO_TX_CHAN))));
        void'(code.put(.alu(io_out(14, IO_TX_DATA))));
        code.nops(1);
        void'(code.put(.alu(io_in(7, IO_TX_CHAN))));
        void'(code.put(.lsu1(seta(1, TAIL_Y))));
        code.nops(1);
        void'(code.put(.lsu1(st(1, PM_INC, 10))));
        void'(code.put(.lsu1(st(1, PM_INC, 6))));
        void'(code.put(.seq(halt())));
        code.nops(2);
    endfunction

    task automatic run();
        logic [127:0] script[$];
        logic [127:0] values[$];
        logic [31:0] value;
        int first_frame;
        int mismatches;
        int entry_count;

        make_script();
        emulate();
        build();
        entry_count = 0;
        foreach (pushes[iteration])
            entry_count += pushes[iteration].size();
        algieba_tb.check(entry_count == SCRIPT_ENTRIES,
                         $sformatf("TDM script has %0d entries, expected %0d", entry_count, SCRIPT_ENTRIES));
        foreach (pushes[iteration]) begin
            script.push_back(128'({24'(pushes[iteration].size()), 24'h0}));
            foreach (pushes[iteration][index])
                script.push_back(128'({19'h0, pushes[iteration][index][28:24], pushes[iteration][index][23:0]}));
        end
        algieba_tb.u_tdm_in.mode = 1;
        algieba_tb.write_memory(SPACE_X, SCRIPT_X, script);
        algieba_tb.stop_core();
        algieba_tb.boot(code);
        algieba_tb.start_core();
        #(2us);

        // Release TDM in the first half of a frame
        algieba_tb.wait_tdm_bit(40);
        first_frame = algieba_tb.u_tdm_in.sampled_frame + 1;
        algieba_tb.write_control(32'h0);
        algieba_tb.wait_halted(300.0, "TDM script");
        wait (algieba_tb.u_tdm_out.frames_done >= first_frame + (ITERATIONS + 2) / 8);

        // Transmit side against the rule
        mismatches = 0;
        for (int slot = 0; slot < ITERATIONS + 2; slot++)
            for (int lane = 0; lane < 4; lane++) begin
                logic [23:0] got;
                int frame;
                frame = first_frame + slot / 8;
                got = algieba_tb.u_tdm_out.word(frame, 4 * (slot % 8) + lane);
                algieba_tb.checks++;
                if (got !== expected_out[slot][lane] || algieba_tb.u_tdm_out.tail(frame, 4 * (slot % 8) + lane)) begin
                    mismatches++;
                    if (mismatches <= 8)
                        algieba_tb.fail($sformatf("TDM slot %0d lane %0d sends %06h, the transmit rule gives %06h",
                                                  slot, lane, got, expected_out[slot][lane]));
                end
            end

        // Receive side: 80 words in channel order
        algieba_tb.read_memory(SPACE_Y, LOG_Y, 4 * ITERATIONS, values);
        foreach (values[index]) begin
            int slot;
            int channel;
            slot = index / 4;
            channel = 4 * (slot % 8) + index % 4;
            algieba_tb.check_equal($sformatf("received word %0d", index), values[index][47:0],
                                   {24'(channel), algieba_tb.u_tdm_in.word(first_frame + slot / 8, channel)});
        end

        // Flags seen by the core, cleared by it, then TX_CHAN. The windows after
        // slot 21 find the FIFO empty and can add TX_UNDERRUN alone.
        algieba_tb.read_memory(SPACE_Y, TAIL_Y, 2, values);
        algieba_tb.check_equal("TDM flags after the script", values[0][35:33],
                               {flag_overflow, flag_late, flag_underrun});
        algieba_tb.check_equal("TX_LATE and TX_OVERFLOW after OUT clears them", values[0][11:10], 2'b00);
        algieba_tb.check_equal("RX_OVERFLOW and TX_UNDERRUN after OUT clears them", values[0][9:8], 2'b00);
        algieba_tb.check_equal("TX_CHAN written and read", values[1][47:24], 24'h13);
        algieba_tb.check_equal("TX_CHAN after a push", values[1][23:0], 24'h14);

        // Receive overflow once the core has stopped popping
        #(30us);
        algieba_tb.expect_reg(H_TDM_STATUS, 32'h100, 32'h100, "RX_OVERFLOW with a halted core");
        algieba_tb.expect_reg(H_IRQ_STATUS, IRQ_TDM_ERROR, IRQ_TDM_ERROR, "TDM_ERROR interrupt");
        algieba_tb.write_control(CTL_CORE_RESET | CTL_TDM_RESET);
        algieba_tb.u_tdm_in.mode = 0;
    endtask

endmodule
