`timescale 1ns/1ps
// Each reset alone in mid-traffic, and an access in the first cycle after it ends
module test_resets;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;

    localparam int FILL_Y = 'h100;
    localparam int FILL_X = 'h040;
    localparam int GROUPS = 16;

    bundle_list code;

    // Echo: every received word goes out eight channels later, with its own channel number
    function automatic void build_echo();
        int poll;
        int word_loop;

        code = new();
        code.constants('{13}, '{24'h00001F});
        void'(code.put(.alu(io_out(13, IO_MBOX_OUT))));
        poll = code.put(.alu(io_in(12, IO_TDM_STATUS)));
        code.nops(1);
        void'(code.put(.alu(alu_aux(ALU_SHL, 12, 12, 20))));
        code.nops(1);
        void'(code.put(.alu(alu_aux(ALU_SHRL, 12, 12, 22))));
        code.nops(1);
        void'(code.put(.seq(jmp(COND_EQ, poll))));
        code.nops(2);
        word_loop = code.put(.seq(loop(0, 4)));
        code.nops(2);
        void'(code.put(.alu(io_in(4, IO_RX_CHAN))));
        void'(code.put(.alu(io_in(6, IO_RX_DATA))));
        void'(code.put(.alu(addi(4, 4, 8))));
        code.nops(1);
        void'(code.put(.alu(alu(ALU_AND, 4, 4, 13))));
        code.nops(1);
        void'(code.put(.alu(io_out(4, IO_TX_CHAN))));
        code.nops(1);
        void'(code.put(.alu(io_out(6, IO_TX_DATA))));
        code.set_seq(word_loop, loop(code.here() - 1, 4));
        void'(code.put(.seq(jmp(COND_ALWAYS, poll))));
        code.nops(2);
    endfunction

    // Output word of channel c is the input of channel c-8 in slots whose windows start at bit position
    // exact_from or later, and before that may also be zero or the input of a recent frame
    task automatic check_echo(input int first_frame, input int last_frame, input int exact_from, input string what);
        int mismatches;
        mismatches = 0;
        for (int frame = first_frame; frame <= last_frame; frame++)
            for (int channel = 0; channel < 32; channel++) begin
                logic [23:0] got;
                logic [23:0] expected;
                int source_channel;
                int source_frame;
                bit matched;
                got = algieba_tb.u_tdm_out.word(frame, channel);
                source_channel = (channel + 24) % 32;
                source_frame = (channel < 8) ? frame - 1 : frame;
                expected = algieba_tb.u_tdm_in.word(source_frame, source_channel);
                matched = (got === expected);
                if (frame * 256 + 32 * (channel / 4) - 8 < exact_from) begin
                    matched = matched || got === 24'h0;
                    for (int older = 1; older <= 3; older++)
                        matched = matched || got === algieba_tb.u_tdm_in.word(source_frame - older, source_channel);
                end
                matched = matched && !algieba_tb.u_tdm_out.tail(frame, channel);
                algieba_tb.checks++;
                if (!matched) begin
                    mismatches++;
                    if (mismatches <= 6)
                        algieba_tb.fail($sformatf("%s: frame %0d channel %0d sends %06h, input of channel %0d was %06h",
                                                  what, frame, channel, got, source_channel, expected));
                end
            end
        if (mismatches > 6)
            algieba_tb.fail($sformatf("%s: %0d more output mismatches", what, mismatches - 6));
    endtask

    task automatic wait_frames_done(input int frame);
        wait (algieba_tb.u_tdm_out.frames_done >= frame);
    endtask

    // Pattern of a data word in the long write
    function automatic logic [127:0] fill(int index, int pattern);
        return 128'({24'(pattern * 24'h010000 + index), 24'(24'h00A000 + pattern * 24'h000100 + index)});
    endfunction

    // First transfers after rst_n, and rst_n pulsed in a long memory write with spi_cs_n low (R3)
    task automatic chip_reset_cases();
        logic [127:0] words[$];
        logic [127:0] values[$];
        logic [31:0] value;
        int cut_group;

        // The very first frame after reset is a boot write
        algieba_tb.rst_n = 1'b0;
        #(150ns);
        algieba_tb.rst_n = 1'b1;
        #(1ns);
        algieba_tb.write_memory(SPACE_P, 'h010, '{128'h0123456789ABCDEF_FEDCBA9876543210});
        algieba_tb.read_memory(SPACE_P, 'h010, 1, values);
        algieba_tb.check_equal("boot write in the first frame after rst_n", values[0], 128'h0123456789ABCDEF_FEDCBA9876543210);

        // The very first frame after reset is a register read
        algieba_tb.chip_reset();
        algieba_tb.reg_read(H_CHIP_ID, value);
        algieba_tb.check_equal("CHIP_ID in the first frame after rst_n", value, CHIP_ID_VALUE);

        // TDM streams into a running receiver while the memory write is cut by rst_n
        algieba_tb.write_control(CTL_CORE_RESET);
        for (int index = 0; index < GROUPS; index++)
            words.push_back(fill(index, 1));
        algieba_tb.write_memory(SPACE_Y, FILL_Y, words);
        words.delete();
        for (int index = 0; index < GROUPS; index++)
            words.push_back(fill(index, 2));
        cut_group = 6;
        fork
            algieba_tb.u_spi.mem_write(SPACE_Y, FILL_Y, words);
            begin
                wait (algieba_tb.u_spi.frame_bit == 24 + 48 * cut_group + 20);
                #(5ns);
                algieba_tb.rst_n = 1'b0;
                #(120ns);
                algieba_tb.rst_n = 1'b1;
            end
        join
        algieba_tb.control_shadow = CTL_CORE_RESET | CTL_TDM_RESET;

        // First access right after the frame: reset values, then the memory
        algieba_tb.expect_reg(H_CONTROL, 32'hF, CTL_CORE_RESET | CTL_TDM_RESET, "CONTROL after rst_n in a frame");
        algieba_tb.read_memory(SPACE_Y, FILL_Y, GROUPS, values);
        for (int index = 0; index < GROUPS; index++)
            algieba_tb.check_equal($sformatf("Y word %0d after rst_n cut the write in group %0d", index, cut_group),
                                   values[index], (index < cut_group) ? fill(index, 2) : fill(index, 1));
        for (int index = 0; index < GROUPS; index++)
            algieba_tb.model.ymem[FILL_Y + index] = values[index][47:0];

        // No TDM output while TDM is in reset again
        wait_frames_done(algieba_tb.u_tdm_in.sampled_frame + 1);
        for (int channel = 0; channel < 32; channel++)
            algieba_tb.check_equal($sformatf("TDM channel %0d after chip reset", channel),
                                   algieba_tb.u_tdm_out.word(algieba_tb.u_tdm_out.frames_done, channel), 24'h0);
    endtask

    // spi_cs_n high in the middle of a data group, then a frame right away
    task automatic frame_reset_cases();
        logic [127:0] words[$];
        logic [127:0] values[$];
        logic [31:0] value;
        real gap;

        for (int index = 0; index < 4; index++)
            words.push_back(fill(index, 3));
        algieba_tb.write_memory(SPACE_X, FILL_X, words);
        words.delete();
        for (int index = 0; index < 4; index++)
            words.push_back(fill(index, 4));
        gap = algieba_tb.u_spi.select_gap_ns;
        algieba_tb.u_spi.select_gap_ns = 25.0;
        algieba_tb.u_spi.mem_write(SPACE_X, FILL_X, words, 24 + 48 * 2 + 19);
        algieba_tb.u_spi.reg_read(H_CHIP_ID, value);
        algieba_tb.u_spi.select_gap_ns = gap;
        algieba_tb.check_equal("CHIP_ID right after a cut frame", value, CHIP_ID_VALUE);
        algieba_tb.read_memory(SPACE_X, FILL_X, 4, values);
        for (int index = 0; index < 4; index++)
            algieba_tb.check_equal($sformatf("X word %0d after spi_cs_n rose in group 2", index),
                                   values[index], (index < 2) ? fill(index, 4) : fill(index, 3));
        for (int index = 0; index < 4; index++)
            algieba_tb.model.xmem[FILL_X + index] = values[index][47:0];

        // A register write cut after two data bytes changes nothing
        algieba_tb.reg_write(H_GPIO_OUT, 32'h00000555);
        begin
            logic [7:0] tx[$];
            logic [7:0] rx[$];
            tx = '{8'h01, H_GPIO_OUT, 8'h00, 8'h00, 8'h0A, 8'hAA};
            algieba_tb.u_spi.frame(tx, rx, 32);
        end
        algieba_tb.expect_reg(H_GPIO_OUT, 32'hFFF, 32'h555, "GPIO_OUT after a cut register write");
    endtask

    // After a core reset the echo program writes MBOX_OUT and forwards the 8
    // words held in the receive FIFO in two groups of 51 cycles (the poll, the
    // loop set-up and four words of 9 cycles). The first words after those
    // that the FIFO dropped arrive within a slot and go out in one more group.
    function automatic int echo_release_settled_bits();
        return algieba_tb.u_tdm_test.settled_bits(3 + 1 + 3 * 51 + algieba_tb.u_tdm_test.slot_cycles() + 9);
    endfunction

    // Core reset in mid-program while TDM streams, then TDM reset in mid-slot (R12)
    task automatic core_and_tdm_cases();
        int first_frame;
        int frame;
        int slot;
        int release_frame;
        int exact_from;
        logic [31:0] value;

        build_echo();
        algieba_tb.stop_core();
        algieba_tb.boot(code);
        algieba_tb.start_core();
        #(3us);
        algieba_tb.reg_read(H_MBOX_OUT, value);
        algieba_tb.check_equal("echo program started", value, 32'h1F);

        // Stream: release TDM in the first half of a frame
        algieba_tb.wait_tdm_bit(40);
        first_frame = algieba_tb.u_tdm_in.sampled_frame + 1;
        algieba_tb.write_control(32'h0);
        wait_frames_done(first_frame + 2);
        check_echo(first_frame + 1, first_frame + 2, (first_frame + 1) * 256 - 8, "echo before any reset");

        // Core reset in mid-frame, held for a frame, released in mid-frame
        algieba_tb.wait_tdm_bit(100);
        algieba_tb.write_control(CTL_CORE_RESET);
        algieba_tb.expect_reg(H_STATUS, 32'h21, 32'h00, "STATUS in core reset, ready word taken");
        #(25us);
        algieba_tb.wait_tdm_bit(150);
        algieba_tb.write_control(32'h0);
        release_frame = algieba_tb.u_tdm_in.sampled_frame;
        exact_from = algieba_tb.u_tdm_test.position() + 1 + echo_release_settled_bits();
        algieba_tb.expect_reg(H_STATUS, 32'h21, 32'h21, "CORE_RUN and a new ready word right after core reset");
        wait_frames_done(release_frame + 3);
        check_echo(release_frame - 2, release_frame + 3, exact_from, "echo around a core reset");

        // Full-scale words in slot 4 of a frame, TDM reset after the first bits of that slot
        frame = algieba_tb.u_tdm_in.sampled_frame + 2;
        slot = 4;
        for (int lane = 0; lane < 4; lane++)
            algieba_tb.u_tdm_in.overrides[frame * 32 + 4 * (slot - 2) + lane] = 24'hFFFFFF;
        wait (algieba_tb.u_tdm_in.sampled_frame == frame);
        algieba_tb.wait_tdm_bit(32 * slot + 6 - 26);
        algieba_tb.write_control(CTL_TDM_RESET);
        for (int lane = 0; lane < 4; lane++)
            algieba_tb.u_tdm_in.overrides.delete(frame * 32 + 4 * (slot - 2) + lane);
        wait_frames_done(frame + 1);
        for (int lane = 0; lane < 4; lane++)
            algieba_tb.check_equal($sformatf("lane %0d finishes its slot after TDM reset (R12)", lane),
                                   algieba_tb.u_tdm_out.word(frame, 4 * slot + lane), 24'hFFFFFF);
        for (int channel = 4 * (slot + 1); channel < 32; channel++)
            algieba_tb.check_equal($sformatf("channel %0d after TDM reset", channel),
                                   algieba_tb.u_tdm_out.word(frame, channel), 24'h0);
        for (int channel = 0; channel < 32; channel++)
            algieba_tb.check_equal($sformatf("channel %0d in the frame after TDM reset", channel),
                                   algieba_tb.u_tdm_out.word(frame + 1, channel), 24'h0);

        // Release in the first half of a frame, so that the next frame is received and echoed
        algieba_tb.wait_tdm_bit(40);
        first_frame = algieba_tb.u_tdm_in.sampled_frame + 1;
        algieba_tb.write_control(32'h0);
        wait_frames_done(first_frame + 1);
        check_echo(first_frame + 1, first_frame + 1, (first_frame + 1) * 256 - 8, "echo in the first frames after TDM reset");
        algieba_tb.write_control(CTL_CORE_RESET | CTL_TDM_RESET);
    endtask

    // Core reset of the forwarding program at phases spread over a frame. The
    // host sets CORE_RESET 140 bit clocks before the clear, and each entry is
    // the bit of the frame in which the clear takes effect. Release 1.5's
    // transmitter stayed locked after a clear at bit 7, 71, 103 or 135.
    localparam int CORE_RELEASES = 10;
    localparam int CORE_RELEASE_BIT[CORE_RELEASES] = '{7, 30, 50, 71, 103, 135, 160, 190, 220, 245};
    localparam int CORE_RESET_BITS = 140;

    // The receive FIFO keeps its words through the core reset. The program
    // starts in the third cycle after the clear, with six bundles of set-up
    // and a FIR output before it forwards them.
    function automatic int core_release_settled_bits();
        return algieba_tb.u_tdm_test.settled_bits(3 + 6 + algieba_tb.u_tdm_test.FIR_CYCLES
                                                  + algieba_tb.u_tdm_test.catch_up_cycles());
    endfunction

    task automatic forwarding_core_resets();
        int first_frame;
        int release_at;
        int exact_from;
        int failed;

        algieba_tb.stop_core();
        algieba_tb.boot(algieba_tb.u_tdm_test.forwarding_program());
        algieba_tb.wait_tdm_bit(40);
        first_frame = algieba_tb.u_tdm_in.sampled_frame + 1;
        algieba_tb.write_control(32'h0);
        algieba_tb.u_tdm_test.wait_position((first_frame + 2) * 256 + 40);
        void'(algieba_tb.u_tdm_test.check_forwarded(first_frame * 256 + 56, (first_frame + 2) * 256,
                                                     "forwarding before the core resets"));
        release_at = (first_frame + 3) * 256 + CORE_RELEASE_BIT[0];

        for (int index = 0; index < CORE_RELEASES; index++) begin
            string what;
            int next_reset;
            what = $sformatf("core reset cleared in bit %0d", CORE_RELEASE_BIT[index]);
            algieba_tb.u_tdm_test.write_in_bit(H_CONTROL, CTL_CORE_RESET, release_at - CORE_RESET_BITS);
            algieba_tb.u_tdm_test.write_in_bit(H_CONTROL, 32'h0, release_at);
            exact_from = release_at + 1 + core_release_settled_bits();

            // At least a frame of windows from the settled time, up to two slots
            // before the next core reset
            release_at = (exact_from + 320 + CORE_RESET_BITS) / 256 * 256 + CORE_RELEASE_BIT[(index + 1) % CORE_RELEASES];
            if (release_at < exact_from + 320 + CORE_RESET_BITS)
                release_at += 256;
            next_reset = release_at - CORE_RESET_BITS;
            algieba_tb.u_tdm_test.wait_position(next_reset - algieba_tb.u_tdm_test.WRITE_BITS - 1);
            failed = algieba_tb.u_tdm_test.check_forwarded(exact_from, next_reset - 64, what);
            $display("test_resets %s: %0d wrong slot words in the windows from bit %0d to %0d", what, failed,
                     exact_from, next_reset - 64);

            // A stream that stays wrong is restarted, so that each phase is judged alone
            if (failed > 0) begin
                algieba_tb.write_control(CTL_TDM_RESET);
                algieba_tb.wait_tdm_bit(40);
                algieba_tb.write_control(32'h0);
                release_at = (algieba_tb.u_tdm_in.sampled_frame + 3) * 256 + CORE_RESET_BITS
                             + CORE_RELEASE_BIT[(index + 1) % CORE_RELEASES];
            end
        end
    endtask

    // TDM_RESET against the bit clock. It takes effect at the second tdm_bclk
    // edge after CONTROL changes, so the slot whose action 8 (the edge that
    // launches bit 31 of the slot before) comes by then is sent whole and the
    // slots after it are zero. The host sets CORE_RESET in the same write, so
    // that core_run marks the change at the ports. core_run falls one clk
    // cycle after the change, so we place no bit clock edge in the two clk
    // periods before the fall, and the edges counted from it are those after
    // the write.
    // Each case gives the slot, the edges from the first edge after the write
    // to that slot's action 8, and the time from the edge before the write to
    // core_run's fall.
    localparam int EDGE_CASES = 8;
    localparam int EDGE_SLOT[EDGE_CASES] = '{3, 5, 6, 2, 4, 3, 5, 4};
    localparam int EDGE_LEAD[EDGE_CASES] = '{0, 1, 0, 1, 0, 2, -1, 16};
    localparam int EDGE_PHASE_NS[EDGE_CASES] = '{50, 30, 40, 60, 70, 35, 45, 55};

    realtime last_rise;

    always @(posedge algieba_tb.tdm_bclk)
        last_rise = $realtime;

    task automatic tdm_reset_edges();
        real latency_ns;

        // From the start of a CONTROL write to core_run's fall, measured at each write
        latency_ns = 1975.0;

        for (int index = 0; index < EDGE_CASES; index++) begin
            string what;
            int frame;
            int first_edge;
            int reference;
            int last_whole;
            int edge_position;
            realtime reference_time;
            realtime start;
            realtime fall;
            realtime edge_time;
            real after_edge_ns;

            what = $sformatf("TDM reset %0d edges before action 8 of slot %0d", EDGE_LEAD[index], EDGE_SLOT[index]);
            frame = algieba_tb.u_tdm_in.sampled_frame + 1;
            first_edge = frame * 256 + 32 * EDGE_SLOT[index] - 1 - EDGE_LEAD[index];
            if (first_edge - algieba_tb.u_tdm_test.WRITE_BITS - 4 <= algieba_tb.u_tdm_test.position() + 2) begin
                frame++;
                first_edge += 256;
            end

            // Write timed from a recent edge so that core_run falls at the case's phase
            algieba_tb.u_tdm_test.wait_position(first_edge - algieba_tb.u_tdm_test.WRITE_BITS - 4);
            reference = algieba_tb.u_tdm_test.position();
            reference_time = last_rise;
            start = reference_time + ((first_edge - 1 - reference) * algieba_tb.bclk_period_ns + EDGE_PHASE_NS[index]
                                      - latency_ns) * 1ns;
            #(start - $realtime);
            fork
                algieba_tb.write_control(CTL_CORE_RESET | CTL_TDM_RESET);
                begin
                    @(negedge algieba_tb.core_run);
                    fall = $realtime;
                    edge_time = last_rise;
                    edge_position = algieba_tb.u_tdm_test.position();
                end
            join
            latency_ns = (fall - start) / 1ns;
            after_edge_ns = (fall - edge_time) / 1ns;
            algieba_tb.check(after_edge_ns >= 2.0 * algieba_tb.clk_period_ns && edge_position + 1 == first_edge,
                             $sformatf("%s: core_run fell %0.1f ns after edge %0d, the case wants %0d ns after edge %0d",
                                       what, after_edge_ns, edge_position, EDGE_PHASE_NS[index], first_edge - 1));

            // Action 8 of slot g is at edge 32g-1, and the reset acts after the
            // second edge after the write
            last_whole = (edge_position + 2 + 1) / 32;

            // Release in the next frame, so that transmit starts in the frame after it
            algieba_tb.u_tdm_test.wait_position((frame + 1) * 256 + 40 - algieba_tb.u_tdm_test.WRITE_BITS);
            algieba_tb.write_control(32'h0);
            algieba_tb.u_tdm_test.wait_position((frame + 2) * 256 + 8);

            void'(algieba_tb.u_tdm_test.check_forwarded(32 * (last_whole - 3) - 8, 32 * last_whole - 7, what));
            for (int slot = last_whole + 1; slot < 8 * (frame + 2); slot++)
                for (int lane = 0; lane < 4; lane++) begin
                    int channel;
                    channel = 4 * (slot % 8) + lane;
                    algieba_tb.check(algieba_tb.u_tdm_out.word(slot / 8, channel) === 24'h0
                                     && !algieba_tb.u_tdm_out.tail(slot / 8, channel),
                                     $sformatf("%s: frame %0d channel %0d sends %06h after the reset", what, slot / 8,
                                               channel, algieba_tb.u_tdm_out.word(slot / 8, channel)));
                end
            $display("test_resets %s: core_run fell %0.1f ns after edge %0d, slot %0d of frame %0d sent last",
                     what, after_edge_ns, edge_position, last_whole % 8, last_whole / 8);
        end
    endtask

    task automatic run();
        chip_reset_cases();
        frame_reset_cases();
        core_and_tdm_cases();
        forwarding_core_resets();
        tdm_reset_edges();
        algieba_tb.write_control(CTL_CORE_RESET | CTL_TDM_RESET);
    endtask

endmodule
