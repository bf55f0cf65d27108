// TDM transmitter: transmit FIFO onto four lanes
//
// During the last eight bit clocks of each slot the transmitter fetches the
// words of the next slot, one FIFO action per bit clock, matching the head's
// channel against the lane it fills. The slot then shifts out, most significant
// bit first, and its last eight bits are zeros. A TDM reset clears active at a
// bit clock edge, and a slot already started is sent to its end, so no word is
// cut short.
//
// Each word is given its window when the FIFO counts it. Channel numbers repeat
// every frame, so a word judged by its channel alone could look early again
// after waiting, and a FIFO full of such words would never drain. A window is
// numbered by its slot and a frame bit, and since the slot is the word's own,
// each word keeps only the frame bit of its window. An action that finds the FIFO
// empty pops nothing, raises underrun and keeps its lane, whatever word stands
// at the read side, so the lane waits.
module tdm_tx (
    input  logic        bclk,
    input  logic        rst_n,
    input  logic        fifo_rst_n,
    input  logic        scan_en,
    input  logic        locked,
    input  logic [7:0]  bit_count,

    input  logic        empty,
    input  logic [28:0] head,
    input  logic [7:0][4:0] channels,
    input  logic [3:0]  read_pointer,
    input  logic [3:0]  counted_pointer,
    output logic        pop,

    output logic [3:0]  dout,
    output logic        underrun,
    output logic        late
);

    logic        active;
    logic        slot_valid;
    logic        window;
    logic [2:0]  next_slot;
    logic [2:0]  lane;
    logic        action;
    logic        frame_bit;
    logic [3:0]  window_number;
    logic [3:0]  tagged_pointer;
    logic [3:0]  counted_count;
    logic [7:0]  newly_counted;
    logic [7:0]  fixed_frame_bit;
    logic [7:0]  word_frame_bit;
    logic        head_frame_bit;
    logic [3:0]  distance;
    logic        this_window;
    logic        match;
    logic        head_early;
    logic        head_late;
    logic [3:0]  load;
    logic [3:0]  lane_clk;

    // Fetch window: bits 24 to 31 of the slot before
    assign window    = bit_count[4:3] == 2'b11;
    assign next_slot = bit_count[7:5] + 3'd1;

    // Window number of the window in progress or next to start
    assign window_number = {frame_bit, next_slot};

    always_ff @(posedge bclk or negedge fifo_rst_n) begin
        if (!fifo_rst_n) begin
            frame_bit <= 1'b0;
        end else if (bit_count == 8'd223) begin
            frame_bit <= !frame_bit;
        end
    end

    // Window of each word, fixed at its count. A word for slot next_slot to
    // next_slot+3 is for that slot's coming window, and any other has missed
    // its window by up to four.
    assign counted_count = counted_pointer - tagged_pointer;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            logic [2:0] ahead;
            logic [2:0] offset;
            logic [3:0] target;
            ahead  = channels[index][4:2] - next_slot;
            offset = index[2:0] - tagged_pointer[2:0];
            target = window_number + {ahead[2], ahead};
            fixed_frame_bit[index] = target[3];
            newly_counted[index]   = {1'b0, offset} < counted_count;
        end
    end

    always_ff @(posedge bclk or negedge fifo_rst_n) begin
        if (!fifo_rst_n) begin
            tagged_pointer <= 4'd0;
            word_frame_bit <= '0;
        end else begin
            tagged_pointer <= counted_pointer;
            for (int index = 0; index < 8; index++) begin
                if (newly_counted[index]) begin
                    word_frame_bit[index] <= fixed_frame_bit[index];
                end
            end
        end
    end

    // Head of the FIFO against the window and the lane. A head counted at
    // this edge takes its frame bit from its channel directly. Windows up to
    // three ahead are early, and any other is late.
    assign head_frame_bit = newly_counted[read_pointer[2:0]] ? fixed_frame_bit[read_pointer[2:0]]
                                                             : word_frame_bit[read_pointer[2:0]];
    assign distance    = {head_frame_bit, head[4:2]} - window_number;
    assign this_window = distance == 4'd0;
    assign match       = this_window && head[1:0] == lane[1:0];
    assign head_late   = distance[3:2] != 2'd0 || (this_window && head[1:0] < lane[1:0]);
    assign head_early  = (!this_window && distance[3:2] == 2'd0) || (this_window && head[1:0] > lane[1:0]);

    assign action   = active && window && !lane[2];
    assign pop      = action && !empty && (match || head_late);
    assign late     = action && !empty && head_late;
    assign underrun = action && (empty || head_early);

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            load[index] = action && !empty && match && lane[1:0] == index[1:0];
        end
    end

    // Transmit starts with slot 0 of a frame and stops with a TDM reset
    always_ff @(posedge bclk or negedge fifo_rst_n) begin
        if (!fifo_rst_n) begin
            active <= 1'b0;
        end else if (locked && bit_count == 8'd247) begin
            active <= 1'b1;
        end
    end

    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            lane       <= 3'd0;
            slot_valid <= 1'b0;
        end else begin
            if (!window) begin
                lane <= 3'd0;
            end else if (action && !empty && !head_late) begin
                lane <= lane + 3'd1;
            end
            if (bit_count[4:0] == 5'd31) begin
                slot_valid <= active;
            end
        end
    end

    // Lane shift registers. After 24 shifts a register holds zero, so a lane
    // that gets no word in the window sends zero.
    for (genvar index = 0; index < 4; index++) begin : g_lane
        clock_gate u_gate (
            .clk       (bclk),
            .enable    (!window || load[index]),
            .scan_en   (scan_en),
            .gated_clk (lane_clk[index])
        );

        logic [23:0] word;

        always_ff @(posedge lane_clk[index] or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else if (window) begin
                word <= head[28:5];
            end else begin
                word <= {word[22:0], 1'b0};
            end
        end

        always_ff @(posedge bclk or negedge rst_n) begin
            if (!rst_n) begin
                dout[index] <= 1'b0;
            end else begin
                dout[index] <= !window && slot_valid && word[23];
            end
        end
    end

endmodule
