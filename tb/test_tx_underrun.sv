`timescale 1ns/1ps
// TDM transmit windows that find the FIFO empty, with words pushed inside the window
module test_tx_underrun;

    import dsp_pkg::*;
    import algieba_bench_pkg::*;
    import algieba_bench_model_pkg::*;

    localparam int LOG_Y = 'h200;
    localparam int SLOTS = 11;
    localparam int PUSHES = 23;

    // Cycles from the frame sync's bit clock edge to the first bundle after
    // WAIT, plus the cycle in which an OUT reaches its register. The schedule
    // places every push half a bit clock away from an edge, which leaves
    // about four cycles of margin on either side of this figure.
    localparam real START_CYCLES = 5.0;

    typedef struct {
        real         position;
        logic [28:0] word;
    } timed_push_t;

    // Pushes in time order, at bit positions counted from the first frame sync
    timed_push_t pushes[$];
    int push_cycles[$];
    int sample_cycles[SLOTS];

    bundle_list code;
    int cycle;

    function automatic logic [28:0] word_of(int slot, int lane);
        return {5'(4 * (slot % 8) + lane), 24'h0A0000 + 24'(slot * 'h100) + 24'(lane * 'h11)};
    endfunction

    function automatic void add_push(real position, int slot, int lane);
        timed_push_t entry;
        entry.position = position;
        entry.word = word_of(slot, lane);
        pushes.push_back(entry);
    endfunction

    // The window of slot s takes bits 32s-8 to 32s-1, and the core reads and
    // clears the flags at bit 32s+8, so each reading covers one window.
    function automatic void make_schedule();
        pushes.delete();

        // Slot 1: lane 0 pushed after three empty actions
        add_push(26.5, 1, 0);

        // Slot 2: lanes 0 and 1 in time, lane 2 after two empty actions
        add_push(44.5, 2, 0);
        add_push(44.5, 2, 1);
        add_push(59.5, 2, 2);

        // Slot 3: lane 2 pushed while lane 0 waits
        add_push(91.5, 3, 2);

        // Slot 4 stays empty. In slot 5 the location at the read pointer reads
        // as early, so the lanes step on and the lane 2 word waits for slot 6.
        add_push(156.5, 5, 2);

        // Slot 6 in time, behind that word
        for (int lane = 0; lane < 4; lane++)
            add_push(170.5, 6, lane);

        // Slots 7 and 8 and one word more, which finds the FIFO full
        for (int lane = 0; lane < 4; lane++)
            add_push(202.5, 7, lane);
        for (int lane = 0; lane < 4; lane++)
            add_push(202.5, 8, lane);
        add_push(202.5, 9, 0);

        // Slot 9 stays empty with a full history of pushes, slot 10 in time
        for (int lane = 0; lane < 4; lane++)
            add_push(298.5, 10, lane);
    endfunction

    // Straight-line program, so that every bundle has a known cycle

    function automatic int cycle_at(real position);
        return int'($floor(position * algieba_tb.bclk_period_ns / algieba_tb.clk_period_ns - START_CYCLES));
    endfunction

    function automatic int edge_before(int at_cycle);
        return int'($floor((at_cycle + START_CYCLES) * algieba_tb.clk_period_ns / algieba_tb.bclk_period_ns));
    endfunction

    function automatic void put_alu(logic [31:0] operation);
        void'(code.put(.alu(operation)));
        cycle++;
    endfunction

    // A one-bundle DO body runs once per cycle, after the DO and its two delay slots
    function automatic void delay_to(int target);
        if (target < cycle)
            $fatal(1, "transmit underrun schedule: cycle %0d is already past at %0d", target, cycle);
        while (target - cycle >= 4) begin
            int count;
            count = (target - cycle - 3 > 1023) ? 1023 : target - cycle - 3;
            void'(code.put(.seq(loop(code.here() + 3, count))));
            code.nops(3);
            cycle += 3 + count;
        end
        code.nops(target - cycle);
        cycle = target;
    endfunction

    function automatic void build();
        int next;

        code = new();
        code.constants('{13}, '{24'h000F00});
        void'(code.put(.lsu1(seta(0, LOG_Y))));
        void'(code.put(.seq(wait_frame())));
        cycle = 0;
        push_cycles.delete();

        next = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            real sample_position;
            sample_position = 32.0 * slot + 8.0;

            // Groups of pushes to consecutive channels from one TX_CHAN write. A
            // value is loaded three cycles ahead of its OUT, in r6 and r8 by turns,
            // and the pushes of a group follow each other every other cycle.
            while (next < pushes.size() && pushes[next].position < sample_position) begin
                real position;
                int last;
                logic [4:0] channel;
                position = pushes[next].position;
                channel = pushes[next].word[28:24];
                last = next;
                while (last + 1 < pushes.size() && pushes[last + 1].position == position)
                    last++;
                delay_to(cycle_at(position) - 4);
                put_alu(ldi(7, int'(channel)));
                put_alu(ldi(6, int'(pushes[next].word[23:0])));
                put_alu(io_out(7, IO_TX_CHAN));
                for (int index = next; index <= last; index++) begin
                    if (pushes[index].word[28:24] != channel)
                        $fatal(1, "transmit underrun schedule: channel %0d in a group that is at %0d",
                               pushes[index].word[28:24], channel);
                    if (index < last)
                        put_alu(ldi((index - next) % 2 ? 6 : 8, int'(pushes[index + 1].word[23:0])));
                    else
                        delay_to(cycle + 1);
                    push_cycles.push_back(cycle);
                    put_alu(io_out((index - next) % 2 ? 8 : 6, IO_TX_DATA));
                    channel++;
                end
                next = last + 1;
            end

            // Flags and cycle count, then the flags cleared
            delay_to(cycle_at(sample_position));
            sample_cycles[slot] = cycle;
            put_alu(io_in(4, IO_TDM_STATUS));
            put_alu(io_in(5, IO_CYCLES));
            put_alu(io_out(13, IO_TDM_STATUS));
            void'(code.put(.lsu1(st(0, PM_INC, 4))));
            cycle++;
        end
        void'(code.put(.seq(halt())));
        code.nops(2);
    endfunction

    task automatic run();
        tdm_transmit_model transmit;
        logic [23:0] expected_words[SLOTS][4];
        logic [2:0] expected_flags[SLOTS];
        logic [127:0] values[$];
        int first_frame;

        make_schedule();
        build();
        algieba_tb.check(pushes.size() == PUSHES && push_cycles.size() == PUSHES,
                         $sformatf("transmit underrun script has %0d pushes and %0d push bundles, expected %0d",
                                   pushes.size(), push_cycles.size(), PUSHES));
        $display("transmit underrun: %0d bundles, last sample at cycle %0d", code.code.size(),
                 sample_cycles[SLOTS - 1]);

        // Transmit rule, window by window
        transmit = new();
        foreach (push_cycles[index])
            transmit.push(pushes[index].word, edge_before(push_cycles[index]));
        for (int slot = 0; slot < SLOTS; slot++) begin
            logic [23:0] words[4];
            transmit.window(slot, 32 * slot - 8, words);
            foreach (words[lane])
                expected_words[slot][lane] = words[lane];
            transmit.land(32 * slot + 8);
            expected_flags[slot] = transmit.flags();
            transmit.clear_flags();
        end

        // Core and TDM leave reset together in the first half of a frame, and
        // the program's WAIT ends at the next frame sync.
        algieba_tb.stop_core();
        algieba_tb.boot(code);
        algieba_tb.wait_tdm_bit(40);
        first_frame = algieba_tb.u_tdm_in.sampled_frame + 1;
        algieba_tb.write_control(32'h0);
        algieba_tb.wait_halted(100.0, "transmit underrun script");
        wait (algieba_tb.u_tdm_out.frames_done >= first_frame + (SLOTS - 1) / 8);

        // Words on tdm_dout
        for (int slot = 0; slot < SLOTS; slot++)
            for (int lane = 0; lane < 4; lane++) begin
                int frame;
                int channel;
                frame = first_frame + slot / 8;
                channel = 4 * (slot % 8) + lane;
                algieba_tb.check_equal($sformatf("slot %0d lane %0d on tdm_dout", slot, lane),
                                       algieba_tb.u_tdm_out.word(frame, channel), expected_words[slot][lane]);
                algieba_tb.check(!algieba_tb.u_tdm_out.tail(frame, channel),
                                 $sformatf("slot %0d lane %0d: last eight bits not zero", slot, lane));
            end

        // TX_OVERFLOW, TX_LATE and TX_UNDERRUN of each window, and the program's own timing
        algieba_tb.read_memory(SPACE_Y, LOG_Y, SLOTS, values);
        foreach (values[slot]) begin
            algieba_tb.check_equal($sformatf("TX flags after the window of slot %0d", slot),
                                   values[slot][35:33], expected_flags[slot]);
            if (slot > 0)
                algieba_tb.check_equal($sformatf("cycles between flag readings %0d and %0d", slot - 1, slot),
                                       24'(values[slot][23:0] - values[slot - 1][23:0]),
                                       24'(sample_cycles[slot] - sample_cycles[slot - 1]));
        end

        algieba_tb.write_control(CTL_CORE_RESET | CTL_TDM_RESET);
    endtask

endmodule
