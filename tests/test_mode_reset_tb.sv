// test_mode changed while rst_n is low: every flop must stay in its reset state and no SRAM access
`timescale 1ns/1ps

module test_mode_reset_tb;

    localparam real CLK_PERIOD = 8.474;
    localparam real BCLK_PERIOD = 81.38;
    localparam real SCLK_PERIOD = 40.0;
    localparam int RESET_CYCLES = 16;
    localparam int RELEASE_CYCLES = 8;
    localparam int SETTLE_CYCLES = 4;
    localparam int SHOWN_FAULTS = 20;
    localparam real CLK_OFFSETS [6] = '{0.0, 0.5, 2.0, 4.237, 6.5, 8.3};

    // Clocks keep their set level while stopped
    logic clocks_run = 1'b1;
    logic clk_stopped = 1'b0;
    logic bclk_stopped = 1'b0;
    logic sclk_stopped = 1'b0;

    logic clk = 1'b0;
    logic tdm_bclk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    wire [11:0] gpio;

    always begin
        #(CLK_PERIOD / 2);
        clk = clocks_run ? !clk : clk_stopped;
    end

    always begin
        #(BCLK_PERIOD / 2);
        tdm_bclk = clocks_run ? !tdm_bclk : bclk_stopped;
    end

    always begin
        #(SCLK_PERIOD / 2);
        spi_sclk = clocks_run ? !spi_sclk : sclk_stopped;
    end

    // Board side: weak pull-downs on the GPIO pins, SPI idle, no frame sync
    assign (weak0, weak1) gpio = '0;

    algieba dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .tdm_bclk  (tdm_bclk),
        .tdm_fsync (1'b0),
        .tdm_din   (4'b0000),
        .tdm_dout  (),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (),
        .spi_irq   (),
        .gpio      (gpio),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .core_run  ()
    );

    // Flops of the netlist and their Q under each asynchronous pin
    typedef struct {
        string master;
        string clear_pin;
        string set_pin;
        string q_clear;
        string q_set;
        string q_both;
    } flop_entry;

    flop_entry flops [string];

    initial begin
        string list_file;
        string line;
        string name;
        string extra;
        flop_entry entry;
        int fd;

        if (!$value$plusargs("flops=%s", list_file)) $fatal(1, "no +flops=FILE");
        fd = $fopen(list_file, "r");
        if (fd == 0) $fatal(1, "cannot read %s", list_file);
        while ($fgets(line, fd)) begin
            if ($sscanf(line, "%s %s %s %s %s %s %s %s", name, entry.master, entry.clear_pin, entry.set_pin,
                    entry.q_clear, entry.q_set, entry.q_both, extra) != 7) begin
                $fatal(1, "%s: unreadable line after %0d flops: %s", list_file, flops.num(), line);
            end
            flops[name] = entry;
        end
        $fclose(fd);
        if (flops.num() == 0) $fatal(1, "%s lists no flop", list_file);
    end

    // Filled by the probes at each check
    event check_now;
    bit watching = 1'b0;
    int check_index = 0;
    int last_check [string];
    int reported;
    int faults;
    int check_faults;
    int moved_resets;
    int disturbed;
    int out_of_reset;
    int clocked;
    int srams_reported;
    int sram_accesses;
    int sram_writes;
    int sram_edges;

    function automatic void fault(input string text);
        if (faults < SHOWN_FAULTS) $error("%s", text);
        faults++;
        check_faults++;
    endfunction

    function automatic logic expected_q(input flop_entry entry, input logic reset_n, input logic set_n);
        bit has_set = entry.set_pin != "-";
        if (has_set && set_n === 1'b0 && reset_n === 1'b0) return entry.q_both == "1";
        if (has_set && set_n === 1'b0) return entry.q_set == "1";
        if (entry.clear_pin != "-" && reset_n === 1'b0) return entry.q_clear == "1";
        return 1'bx;
    endfunction

    function automatic void record_flop(input string path, input logic q, input logic reset_n, input logic set_n,
            input string set_pin, input int q_changes, input int reset_changes, input int clock_edges);
        string prefix = "test_mode_reset_tb.dut.";
        string suffix = ".u_reset_probe";
        string name = path.substr(prefix.len(), path.len() - suffix.len() - 1);
        logic expected;

        if (!flops.exists(name)) begin
            fault($sformatf("%s: a probed flop that the list does not hold", name));
            return;
        end
        if (last_check.exists(name) && last_check[name] == check_index) begin
            fault($sformatf("%s reported twice", name));
            return;
        end
        last_check[name] = check_index;
        reported++;

        if (flops[name].clear_pin != "RESET_B" || flops[name].set_pin != set_pin) begin
            fault($sformatf("%s: the list gives pins %s and %s, the probe watches RESET_B and %s", name,
                flops[name].clear_pin, flops[name].set_pin, set_pin));
        end
        expected = expected_q(flops[name], reset_n, set_n);
        if ($isunknown(expected)) begin
            fault($sformatf("%s: not held in reset, RESET_B %b SET_B %b", name, reset_n, set_n));
            out_of_reset++;
        end else if (q !== expected) begin
            fault($sformatf("%s: Q %b, its reset value is %b", name, q, expected));
            out_of_reset++;
        end
        if (reset_changes) begin
            fault($sformatf("%s: RESET_B changed %0d times", name, reset_changes));
            moved_resets++;
        end
        // Only the set of the flag flop moves with test_mode, and its Q is judged above
        if (q_changes && set_pin == "-") begin
            fault($sformatf("%s: Q changed %0d times", name, q_changes));
            disturbed++;
        end
        clocked += clock_edges != 0;
    endfunction

    function automatic void record_sram(input string path, input int accesses, input int writes, input int edges);
        srams_reported++;
        sram_edges += edges;
        if (accesses) begin
            fault($sformatf("%s: %0d accesses, %0d of them writes or unknown", path, accesses, writes));
            sram_accesses += accesses;
            sram_writes += writes;
        end
    endfunction

    // One check: every flop and SRAM reports once
    int checks = 0;
    int compared = 0;
    int case_clocked;

    task automatic check(input string label, input bit after_change = 1'b1);
        check_index++;
        reported = 0;
        check_faults = 0;
        out_of_reset = 0;
        moved_resets = 0;
        disturbed = 0;
        clocked = 0;
        srams_reported = 0;
        -> check_now;
        #0.001;
        if (reported != flops.num()) fault($sformatf("%s: %0d of %0d flops reported", label, reported, flops.num()));
        if (srams_reported != 10) fault($sformatf("%s: %0d of 10 SRAMs reported", label, srams_reported));
        if (check_faults) begin
            $display("%s: %0d faults, %0d flops out of reset, %0d reset pins moved, %0d flops disturbed", label,
                check_faults, out_of_reset, moved_resets, disturbed);
        end
        checks++;
        compared += reported;
        if (after_change && clocked > case_clocked) case_clocked = clocked;
    endtask

    // Wait until a phase of a running clock, or a while with the clocks stopped
    task automatic align(input string reference, input real offset);
        case (reference)
            "clk":       @(posedge clk);
            "bclk":      @(posedge tdm_bclk);
            "bclk_fall": @(negedge tdm_bclk);
            "sclk":      @(posedge spi_sclk);
            default:     #(CLK_PERIOD);
        endcase
        #(offset);
    endtask

    task automatic settle();
        if (clocks_run) begin
            repeat (SETTLE_CYCLES) @(posedge clk);
            @(negedge clk);
        end else begin
            #(SETTLE_CYCLES * CLK_PERIOD);
        end
    endtask

    // test_mode up and down again at one phase
    int changes = 0;

    task automatic toggle(input string label, input string reference, input real offset);
        align(reference, offset);
        test_mode = 1'b1;
        changes++;
        settle();
        check($sformatf("%s, %s +%0.3f ns, test_mode 0->1", label, reference, offset));

        align(reference, offset);
        test_mode = 1'b0;
        changes++;
        settle();
        check($sformatf("%s, %s +%0.3f ns, test_mode 1->0", label, reference, offset));
    endtask

    task automatic start_case();
        case_clocked = 0;
        changes = 0;
    endtask

    task automatic end_case(input string label, input int faults_before);
        $display("case %s: %0d changes, at most %0d flops clocked between two checks, %0d faults", label, changes,
            case_clocked, faults - faults_before);
    endtask

    initial begin
        bit change_in_reset;
        int faults_before;
        int total_changes;

        if (!$value$plusargs("change_in_reset=%d", change_in_reset)) change_in_reset = 1'b1;

        // rst_n leaves x at power-up, which the flop models need as an edge
        #1 rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        check("in reset, before any change", 1'b0);
        watching = 1'b1;

        if (!change_in_reset) begin
            rst_n = 1'b1;
            repeat (RELEASE_CYCLES) @(posedge clk);
            $display("rst_n released before the changes");
        end
        total_changes = 0;

        // Clocks running, changes across one clk period
        start_case();
        faults_before = faults;
        foreach (CLK_OFFSETS[index]) toggle("clocks running", "clk", CLK_OFFSETS[index]);
        end_case("clocks running, phases of clk", faults_before);
        total_changes += changes;

        // Clocks running, changes on the edges of the other two clocks
        start_case();
        faults_before = faults;
        toggle("clocks running", "bclk", 0.0);
        toggle("clocks running", "bclk_fall", 0.0);
        toggle("clocks running", "sclk", 0.0);
        toggle("clocks running", "sclk", 20.0);
        end_case("clocks running, edges of tdm_bclk and spi_sclk", faults_before);
        total_changes += changes;

        // Clocks stopped at unlike levels, so that each clock mux makes an edge. The checks
        // before the changes clear the edges of the stop from the probes' counts.
        faults_before = faults;
        @(negedge clk);
        clk_stopped = 1'b0;
        bclk_stopped = 1'b1;
        sclk_stopped = 1'b1;
        clocks_run = 1'b0;
        #(BCLK_PERIOD);
        check("clk low, others high, before the change", 1'b0);
        start_case();
        toggle("clk low, others high", "none", 0.0);
        clk_stopped = 1'b1;
        bclk_stopped = 1'b0;
        sclk_stopped = 1'b0;
        #(BCLK_PERIOD);
        check("clk high, others low, before the change", 1'b0);
        toggle("clk high, others low", "none", 0.0);
        clocks_run = 1'b1;
        #(BCLK_PERIOD);
        end_case("clocks stopped", faults_before);
        total_changes += changes;

        // scan_en high through the change
        start_case();
        faults_before = faults;
        scan_en = 1'b1;
        toggle("scan_en high", "clk", 0.0);
        toggle("scan_en high", "clk", 4.237);
        scan_en = 1'b0;
        end_case("clocks running, scan_en high", faults_before);
        total_changes += changes;

        $display("flops compared: %0d per check, %0d checks, %0d comparisons", flops.num(), checks, compared);
        $display("SRAM clock edges seen: %0d, accesses %0d, writes or unknown %0d", sram_edges, sram_accesses,
            sram_writes);
        if (faults || total_changes == 0) begin
            $display("TEST MODE RESET FAIL: %0d faults over %0d changes of test_mode%s", faults, total_changes,
                change_in_reset ? "" : " with rst_n high");
        end else begin
            $display("TEST MODE RESET PASS: %0d flops in their reset state after each of %0d changes of test_mode, %s",
                flops.num(), total_changes, "10 SRAMs not accessed");
        end
        $finish;
    end

endmodule

// Asynchronous pins, Q and clock of one flop between two checks
module flop_reset_probe #(
    parameter string SET_PIN = "-"
) (
    input logic CLK,
    input logic RESET_B,
    input logic SET_B,
    input logic Q
);

    int q_changes = 0;
    int reset_changes = 0;
    int clock_edges = 0;

    always @(Q) if (test_mode_reset_tb.watching) q_changes++;
    always @(RESET_B) if (test_mode_reset_tb.watching) reset_changes++;
    always @(posedge CLK) if (test_mode_reset_tb.watching) clock_edges++;

    always @(test_mode_reset_tb.check_now) begin
        test_mode_reset_tb.record_flop($sformatf("%m"), Q, RESET_B, SET_B, SET_PIN, q_changes, reset_changes,
            clock_edges);
        q_changes = 0;
        reset_changes = 0;
        clock_edges = 0;
    end

endmodule

// Accesses of one SRAM between two checks, counting an unknown enable as an access
module sram_access_probe (
    input logic A_CLK,
    input logic A_MEN,
    input logic A_WEN,
    input logic A_BIST_CLK,
    input logic A_BIST_EN,
    input logic A_BIST_MEN,
    input logic A_BIST_WEN
);

    int accesses = 0;
    int writes = 0;
    int edges = 0;

    always @(posedge A_CLK) begin
        if (test_mode_reset_tb.watching) begin
            edges++;
            if (A_BIST_EN !== 1'b1 && A_MEN !== 1'b0) begin
                accesses++;
                writes += A_WEN !== 1'b0;
            end
        end
    end

    always @(posedge A_BIST_CLK) begin
        if (test_mode_reset_tb.watching && A_BIST_EN !== 1'b0 && A_BIST_MEN !== 1'b0) begin
            accesses++;
            writes += A_BIST_WEN !== 1'b0;
        end
    end

    always @(test_mode_reset_tb.check_now) begin
        test_mode_reset_tb.record_sram($sformatf("%m"), accesses, writes, edges);
        accesses = 0;
        writes = 0;
        edges = 0;
    end

endmodule

bind sg13g2_sdfrbpq_1 flop_reset_probe u_reset_probe (.CLK(CLK), .RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfrbpq_2 flop_reset_probe u_reset_probe (.CLK(CLK), .RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfrbp_1 flop_reset_probe u_reset_probe (.CLK(CLK), .RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfrbp_2 flop_reset_probe u_reset_probe (.CLK(CLK), .RESET_B(RESET_B), .SET_B(1'b1), .Q(Q));
bind sg13g2_sdfbbp_1 flop_reset_probe #(.SET_PIN("SET_B")) u_reset_probe (.CLK(CLK), .RESET_B(RESET_B),
    .SET_B(SET_B), .Q(Q));

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access_probe u_access_probe (.A_CLK(A_CLK), .A_MEN(A_MEN),
    .A_WEN(A_WEN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_access_probe u_access_probe (.A_CLK(A_CLK), .A_MEN(A_MEN),
    .A_WEN(A_WEN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN));
