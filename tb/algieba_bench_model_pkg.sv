// Reference model with the bench's view of the I/O registers outside the core
package algieba_bench_model_pkg;

    import dsp_pkg::*;
    import algieba_model_pkg::*;

    class bench_model extends dsp_model;

        // Receive FIFO as the core sees it: {channel, sample}
        logic [28:0] rx_words[$];
        logic [4:0]  tx_channel = '0;
        logic [28:0] tx_words[$];
        logic [3:0]  tdm_flags = '0;

        logic [23:0] mbox_in = '0;
        bit          mbox_in_full = 0;
        logic [23:0] mbox_out = '0;
        bit          mbox_out_full = 0;

        logic [11:0] gpio_in = '0;
        logic [11:0] gpio_out = '0;

        function new();
            super.new();
        endfunction

        virtual function logic [23:0] io_in(int addr);
            case (8'(addr))
                IO_RX_DATA: begin
                    logic [28:0] head;
                    if (rx_words.size() == 0)
                        return '0;
                    head = rx_words.pop_front();
                    return head[23:0];
                end
                IO_RX_CHAN:
                    return (rx_words.size() == 0) ? 24'h20 : 24'(rx_words[0][28:24]);
                IO_TX_CHAN:
                    return 24'(tx_channel);
                IO_TDM_STATUS:
                    return {12'h0, tdm_flags, 4'h0, 4'(rx_words.size() > 8 ? 8 : rx_words.size())};
                IO_MBOX_IN: begin
                    mbox_in_full = 0;
                    return mbox_in;
                end
                IO_MBOX_STATUS:
                    return {22'h0, mbox_out_full, mbox_in_full};
                IO_GPIO_IN:
                    return 24'(gpio_in);
                IO_GPIO_OUT:
                    return 24'(gpio_out);
                default:
                    return '0;
            endcase
        endfunction

        virtual function void io_out(int addr, logic [23:0] value);
            case (8'(addr))
                IO_TX_DATA: begin
                    tx_words.push_back({tx_channel, value});
                    tx_channel = tx_channel + 1;
                end
                IO_TX_CHAN:
                    tx_channel = value[4:0];
                IO_TDM_STATUS:
                    tdm_flags = tdm_flags & ~value[11:8];
                IO_MBOX_OUT: begin
                    mbox_out = value;
                    mbox_out_full = 1;
                end
                IO_GPIO_OUT:
                    gpio_out = value[11:0];
                default: ;
            endcase
        endfunction

    endclass

    // Transmit FIFO and fetch windows of the TDM port, one action per bit clock.
    // Times are bit clock edges. A push made between edges p and p+1 is given
    // as p: its word is in the FIFO location from edge p+1, but the FIFO counts
    // it only from edge p+3, once the write pointer has crossed. At the count
    // the word gets the window of its own slot among the four after the slot
    // being sent, or it is late, and each action judges the head by that window
    // and its lane. An action that finds the FIFO empty keeps its lane. With
    // stale_word_rule set, the model follows release 1.1 instead, which judged
    // the head by its channel alone, compared the location at the read pointer
    // (the word accepted eight pushes earlier, or zero after a reset) when the
    // FIFO was empty, and waited only while that word was late.
    class tdm_transmit_model;

        typedef struct {
            logic [28:0] word;
            int          edge_before;
            int          extra_edges;
        } push_t;

        // Words are {channel, sample}
        logic [28:0] storage[8];
        bit          stale_word_rule;
        int          accepted;
        int          popped;
        int          counted_from[$];
        int          word_window[$];
        push_t       waiting[$];

        bit underrun;
        bit late;
        bit overflow;

        function new(bit stale_word_rule = 0);
            this.stale_word_rule = stale_word_rule;
            reset();
        endfunction

        // Chip or TDM reset. Pushes queued for later edges stay queued.
        function void reset();
            foreach (storage[index])
                storage[index] = '0;
            accepted = 0;
            popped = 0;
            counted_from.delete();
            word_window.delete();
            clear_flags();
        endfunction

        function void clear_flags();
            underrun = 0;
            late = 0;
            overflow = 0;
        endfunction

        // extra_edges delays the count, as a slow pointer crossing does
        function void push(logic [28:0] word, int edge_before, int extra_edges = 0);
            push_t entry;
            entry.word = word;
            entry.edge_before = edge_before;
            entry.extra_edges = extra_edges;
            waiting.push_back(entry);
        endfunction

        // Pushes made before the given edge, in order. The core side sees the
        // pops of earlier edges.
        function void land(int now);
            while (waiting.size() > 0 && waiting[0].edge_before < now) begin
                push_t entry;
                entry = waiting.pop_front();
                if (accepted - popped >= 8) begin
                    overflow = 1;
                end else begin
                    storage[accepted % 8] = entry.word;
                    counted_from.push_back(entry.edge_before + 3 + entry.extra_edges);
                    word_window.push_back(window_at_count(entry.word, counted_from[accepted]));
                    accepted++;
                end
            end
        endfunction

        // Slot whose window a word is for, when it is counted at the given edge.
        // Slots are numbered on through the frames from edge 0.
        static function int window_at_count(logic [28:0] word, int count_edge);
            int sending;
            int ahead;
            sending = (count_edge >= 0) ? count_edge / 32 : -((31 - count_edge) / 32);
            ahead = (int'(word[28:26]) - (sending + 1) % 8 + 8) % 8;
            return sending + 1 + ((ahead < 4) ? ahead : ahead - 8);
        endfunction

        // Fetch window of a slot, eight actions from its first edge
        function void window(int slot, int first_edge, output logic [23:0] words[4]);
            int lane;
            lane = 0;
            foreach (words[index])
                words[index] = '0;
            for (int now = first_edge; now < first_edge + 8 && lane < 4; now++) begin
                logic [28:0] head;
                int behind;
                int ahead;
                land(now);
                head = storage[popped % 8];
                behind = (4 * (slot % 8) + lane - int'(head[28:24]) + 32) % 32;
                if (popped == accepted || counted_from[popped] > now) begin
                    underrun = 1;
                    if (stale_word_rule && (behind == 0 || behind > 16))
                        lane++;
                    continue;
                end

                // Head against this window and lane: 0 sent, below 0 late, above 0 early
                if (stale_word_rule)
                    ahead = (behind == 0) ? 0 : (behind <= 16) ? -1 : 1;
                else if (word_window[popped] != slot)
                    ahead = word_window[popped] - slot;
                else
                    ahead = int'(head[25:24]) - lane;

                if (ahead == 0) begin
                    words[lane] = head[23:0];
                    popped++;
                    lane++;
                end else if (ahead < 0) begin
                    late = 1;
                    popped++;
                end else begin
                    underrun = 1;
                    lane++;
                end
            end
        endfunction

        // TX_OVERFLOW, TX_LATE, TX_UNDERRUN
        function logic [2:0] flags();
            return {overflow, late, underrun};
        endfunction

    endclass

endpackage
