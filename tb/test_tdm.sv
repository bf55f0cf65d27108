`timescale 1ns/1ps
// TDM receive order of all 32 channels, transmit with late, early and missing words, overflows, and
// a forwarding program that pauses at phases spread over a frame
module test_tdm;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;
    import algieba_bench_model_pkg::*;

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

    // Iteration i runs after slot i is received and feeds slot i+2. Each
    // iteration is built in a local queue and stored whole, because Verilator
    // 5.046 runs a queue method on an element of a fixed array whose size is not
    // a power of two (pushes[iteration].push_back) on a temporary that it never
    // reloads from the element, so entries piled up from one iteration into the
    // next.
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

    // Transmit rule, one window per slot. Iteration i pushes about the end of
    // the window of slot i+1, and only words that are early or late there, so
    // the model lets them land after that window.
    logic [23:0] expected_out[ITERATIONS + 2][4];
    bit flag_underrun;
    bit flag_late;
    bit flag_overflow;

    function automatic void emulate();
        tdm_transmit_model transmit;
        transmit = new();
        for (int slot = 0; slot < ITERATIONS + 2; slot++) begin
            logic [23:0] words[4];
            transmit.window(slot, 32 * slot - 8, words);
            foreach (words[lane])
                expected_out[slot][lane] = words[lane];
            if (slot >= 1 && slot - 1 < ITERATIONS)
                foreach (pushes[slot - 1][index])
                    transmit.push(pushes[slot - 1][index], 32 * slot);
        end
        transmit.land(32 * (ITERATIONS + 2));
        {flag_overflow, flag_late, flag_underrun} = transmit.flags();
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

        pause_cases();
    endtask

    // Forwarding program in the shape of the peak workload. It spends 140
    // cycles on a 256-tap FIR output, then sends each word of the receive
    // FIFO out eight channels on (two slots later), one word in 18 cycles.
    // Once the FIFO is empty, it takes a pause of MBOX_IN cycles if the host
    // has written one, and goes back to the FIR. test_resets runs it too.
    localparam int FIR_X = 'h300;
    localparam int FIR_Y = 'h300;
    localparam int FIR_OUT_Y = 'h3F0;
    localparam int FIR_CYCLES = 140;
    localparam int FORWARD_CYCLES = 18;
    localparam int IDLE_CYCLES = 6;

    function automatic bundle_list forwarding_program();
        bundle_list listing;
        int fir;
        int forward;
        int empty_jump;
        int idle;

        listing = new();
        listing.constants('{13}, '{24'h00001F});
        void'(listing.put(.lsu0(seta(0, FIR_X)), .lsu1(seta(0, FIR_Y))));
        void'(listing.put(.lsu0(setl(0, 256)), .lsu1(setl(0, 256))));
        void'(listing.put(.lsu1(seta(1, FIR_OUT_Y))));
        void'(listing.put(.lsu1(setl(1, 16)), .alu(io_out(13, IO_MBOX_OUT))));

        // FIR output, both MACs and both loads in a one-bundle loop
        fir = listing.put(.lsu0(ld(0, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2)), .seq(loop(listing.here() + 3, 128)));
        void'(listing.put(.lsu0(ld(0, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2))));
        void'(listing.put(.lsu0(ld(0, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2)), .mac0(mpy(0, 0, 2)), .mac1(mpy(0, 1, 3))));
        void'(listing.put(.lsu0(ld(0, PM_INC, 0)), .lsu1(ld(0, PM_DEC, 2)), .mac0(mac(0, 0, 2)), .mac1(mac(0, 1, 3))));
        void'(listing.put(.mac0(mac(0, 0, 2)), .mac1(mac(0, 1, 3))));
        void'(listing.put(.mac0(mac(0, 0, 2)), .mac1(mac(0, 1, 3))));
        listing.nops(1);
        void'(listing.put(.mac0(rds(0, 8))));
        listing.nops(1);
        void'(listing.put(.lsu1(st(1, PM_INC, 8))));
        listing.nops(FIR_CYCLES - 128 - 9);

        // One word from the receive FIFO to the transmit FIFO, channel + 8 mod 32
        forward = listing.put(.alu(io_in(4, IO_RX_CHAN)));
        listing.nops(1);
        void'(listing.put(.alu(alu_aux(ALU_SHRL, 5, 4, 5))));
        listing.nops(1);
        empty_jump = listing.put();
        void'(listing.put(.alu(addi(4, 4, 8))));
        listing.nops(1);
        void'(listing.put(.alu(alu(ALU_AND, 4, 4, 13))));
        void'(listing.put(.alu(io_in(6, IO_RX_DATA))));
        void'(listing.put(.alu(io_out(4, IO_TX_CHAN))));
        listing.nops(1);
        void'(listing.put(.alu(io_out(6, IO_TX_DATA))));
        listing.nops(FORWARD_CYCLES - 15);
        void'(listing.put(.seq(jmp(COND_ALWAYS, forward))));
        listing.nops(2);

        // Receive FIFO empty: the host's pause if there is one, then the FIR
        idle = listing.put();
        listing.set_seq(empty_jump, jmp(COND_NE, idle));
        listing.nops(2);
        void'(listing.put(.seq(jmp(COND_ALWAYS, fir))));
        listing.nops(2);
        listing.set_seq(idle, jmp(COND_MBOX, listing.here()));
        void'(listing.put(.alu(io_in(7, IO_MBOX_IN))));
        listing.nops(1);
        void'(listing.put(.alu(io_out(7, IO_LOOP_COUNT))));
        listing.nops(1);
        void'(listing.put(.seq(loop_by_register(listing.here() + 3))));
        listing.nops(3);
        void'(listing.put(.seq(jmp(COND_ALWAYS, fir))));
        listing.nops(2);
        return listing;
    endfunction

    // Bit positions count on through the frames from frame 0 of the source
    function automatic int position();
        return algieba_tb.u_tdm_in.sampled_frame * 256 + algieba_tb.u_tdm_in.sampled_bit;
    endfunction

    task automatic wait_position(int target);
        do
            @(negedge algieba_tb.tdm_bclk);
        while (position() < target);
    endtask

    // A register write started at the falling edge after edge p takes effect
    // in bit p+24, about two thirds of a bit clock after its edge: 1.93 us of
    // SPI frame to the last data bit and a few clk cycles to cross.
    localparam int WRITE_BITS = 24;

    task automatic write_in_bit(input logic [7:0] address, input logic [31:0] value, input int target);
        wait_position(target - WRITE_BITS);
        if (address == H_CONTROL)
            algieba_tb.write_control(value);
        else
            algieba_tb.reg_write(address, value);
    endtask

    // Output slots whose windows start at positions from to to-1 against the
    // input: channel c carries channel c-8 of the same frame, or of the frame
    // before for c below 8. Returns the number of mismatches.
    function automatic int check_forwarded(int from, int to, string what);
        int mismatches;
        mismatches = 0;
        for (int slot = (from + 8 + 31) / 32; 32 * slot - 8 < to; slot++)
            for (int lane = 0; lane < 4; lane++) begin
                int frame;
                int channel;
                int source_frame;
                logic [23:0] got;
                logic [23:0] expected;
                frame = slot / 8;
                channel = 4 * (slot % 8) + lane;
                source_frame = (channel < 8) ? frame - 1 : frame;
                got = algieba_tb.u_tdm_out.word(frame, channel);
                expected = algieba_tb.u_tdm_in.word(source_frame, (channel + 24) % 32);
                algieba_tb.checks++;
                if (got !== expected || algieba_tb.u_tdm_out.tail(frame, channel)) begin
                    mismatches++;
                    if (mismatches <= 4)
                        algieba_tb.fail($sformatf("%s: frame %0d channel %0d sends %06h, channel %0d of frame %0d was %06h",
                                                  what, frame, channel, got, (channel + 24) % 32, source_frame,
                                                  expected));
                end
            end
        if (mismatches > 4)
            algieba_tb.fail($sformatf("%s: %0d more slot words wrong", what, mismatches - 4));
        return mismatches;
    endfunction

    // Pauses at phases spread over a frame: the bit of the frame in which the
    // host's MBOX_IN write takes effect, and the pause in cycles. Most are
    // about 1,500 cycles, which leaves the words held in the receive FIFO
    // about four slots late when they are forwarded. Release 1.5's channel
    // rule could then keep one of them at the head as early and lock the
    // stream, as it did for 1,466 cycles from bit 237.
    localparam int PAUSES = 10;
    localparam int PAUSE_BIT[PAUSES] = '{110, 249, 178, 237, 25, 146, 80, 37, 213, 60};
    localparam int PAUSE_CYCLES[PAUSES] = '{1480, 1550, 1480, 1466, 1480, 1500, 1450, 1450, 2800, 1100};

    // Every slot must carry its own word from 288 bit clocks after the last
    // push that was not in order and on time. We bound that push from the
    // program, whose cycles from the write to its last late or out-of-order
    // push the caller gives. Later pushes are in order and at least one bit
    // clock ahead of their deadline, and the 288 bit clocks cover those that
    // find the transmit FIFO full of late words.
    function automatic int settled_bits(int cycles);
        return int'($ceil(cycles * algieba_tb.clk_period_ns / algieba_tb.bclk_period_ns)) + 288;
    endfunction

    function automatic int slot_cycles();
        return int'($ceil(32 * algieba_tb.bclk_period_ns / algieba_tb.clk_period_ns));
    endfunction

    // Once the program runs again after a stop, it forwards the 8 words held
    // in the receive FIFO. The first words after those that the FIFO dropped
    // arrive within a slot of its first pop, and can wait for a FIR output.
    function automatic int catch_up_cycles();
        return 8 * FORWARD_CYCLES + slot_cycles() + FIR_CYCLES + IDLE_CYCLES + 7 + 4 * FORWARD_CYCLES;
    endfunction

    // The pause starts at the next check of an empty receive FIFO, at most a
    // FIR output and one slot of words after the write, and a FIR output
    // follows it.
    function automatic int pause_settled_bits(int pause_cycles);
        return settled_bits((FIR_CYCLES + 4 * FORWARD_CYCLES + 7 + IDLE_CYCLES) + (pause_cycles + 10) + FIR_CYCLES
                            + catch_up_cycles());
    endfunction

    task automatic pause_cases();
        bundle_list listing;
        int first_frame;
        int landing;
        int exact_from;
        int failed;

        listing = forwarding_program();
        algieba_tb.u_tdm_in.mode = 1;
        algieba_tb.stop_core();
        algieba_tb.boot(listing);

        // Core and TDM out of reset in the first half of a frame
        algieba_tb.wait_tdm_bit(40);
        first_frame = algieba_tb.u_tdm_in.sampled_frame + 1;
        algieba_tb.write_control(32'h0);
        wait_position((first_frame + 2) * 256 + 40);
        void'(check_forwarded(first_frame * 256 + 56, (first_frame + 2) * 256, "forwarding before any pause"));
        landing = (first_frame + 3) * 256 + PAUSE_BIT[0];

        for (int index = 0; index < PAUSES; index++) begin
            string what;
            what = $sformatf("pause of %0d cycles from bit %0d", PAUSE_CYCLES[index], PAUSE_BIT[index]);
            write_in_bit(H_MBOX_IN, PAUSE_CYCLES[index], landing);
            exact_from = landing + 1 + pause_settled_bits(PAUSE_CYCLES[index]);
            wait_position(exact_from);
            algieba_tb.expect_reg(H_STATUS, 32'h1 << ST_MBOX_IN_FULL, 32'h0, {what, ": MBOX_IN taken"});

            // At least a frame of windows from the settled time, up to two slots
            // before the next write, whose words must be out before it starts
            landing = (exact_from + 320) / 256 * 256 + PAUSE_BIT[(index + 1) % PAUSES];
            if (landing < exact_from + 320)
                landing += 256;
            wait_position(landing - WRITE_BITS - 1);
            failed = check_forwarded(exact_from, landing - 64, what);
            $display("test_tdm %s: %0d wrong slot words in the windows from bit %0d to %0d", what, failed,
                     exact_from, landing - 64);

            // A stream that stays wrong is restarted, so that each pause is judged alone
            if (failed > 0) begin
                algieba_tb.write_control(CTL_TDM_RESET);
                algieba_tb.wait_tdm_bit(40);
                algieba_tb.write_control(32'h0);
                landing = (algieba_tb.u_tdm_in.sampled_frame + 3) * 256 + PAUSE_BIT[(index + 1) % PAUSES];
            end
        end

        algieba_tb.write_control(CTL_CORE_RESET | CTL_TDM_RESET);
        algieba_tb.u_tdm_in.mode = 0;
    endtask

endmodule
