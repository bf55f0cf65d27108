// Scan shift, capture and unload through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_sim_tb;

    localparam int CHAINS = 6;
    localparam real PERIOD = 40.0;
    localparam int CHECKED_BITS = 64;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [11:0] gpio;
    wire [CHAINS-1:0] scan_out = gpio[11:6];

    assign gpio[5:0] = scan_in;

    always #(PERIOD / 2) clk = !clk;

    algieba dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .tdm_bclk  (1'b0),
        .tdm_fsync (1'b0),
        .tdm_din   (4'b0000),
        .tdm_dout  (),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (),
        .spi_irq   (),
        .gpio      (gpio),
        .test_mode (1'b1),
        .scan_en   (scan_en),
        .core_run  ()
    );

    // Chains as the layout wired them

    int length [CHAINS];
    int chain_of [string];
    int position_of [string];
    int longest = 0;

    initial begin
        string order_file;
        string name;
        int fd;
        int index;

        if (!$value$plusargs("order=%s", order_file)) $fatal(1, "no +order=FILE");
        fd = $fopen(order_file, "r");
        if (fd == 0) $fatal(1, "cannot read %s", order_file);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(fd, " chain %d %d", index, length[chain]) != 2 || index != chain) begin
                $fatal(1, "%s: no line for chain %0d", order_file, chain);
            end
            for (int position = 0; position < length[chain]; position++) begin
                if ($fscanf(fd, " %s", name) != 1) $fatal(1, "%s: chain %0d ends early", order_file, chain);
                chain_of[name] = chain;
                position_of[name] = position;
            end
            if (length[chain] > longest) longest = length[chain];
        end
        $fclose(fd);
    end

    // Load patterns, one 16-bit LFSR per chain. The queues of both tables are
    // keyed by chain in associative arrays, because Verilator 5.046 applies a
    // queue method or element write on a fixed array of six queues to a
    // temporary copy that it never reloads from the element.

    logic pattern [int][$];

    function automatic void make_patterns(int bits);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [15:0] state = 16'hACE1 + 16'(chain * 4099);
            int ones = 0;
            pattern[chain] = {};
            for (int bit_index = 0; bit_index < bits; bit_index++) begin
                pattern[chain].push_back(state[0]);
                state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
            end
            if (pattern[chain].size() != bits)
                $fatal(1, "chain %0d: pattern of %0d bits, expected %0d", chain, pattern[chain].size(), bits);
            for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++) ones += pattern[chain][bit_index];
            if (ones == 0 || ones == CHECKED_BITS) $fatal(1, "chain %0d: checked bits of one value", chain);
        end
    endfunction

    // Capture bookkeeping, filled by the probe in every scan flop

    event capture_arm;
    event capture_done;
    logic predicted [int][$];
    int recorded = 0;
    int fired = 0;
    int known = 0;
    int distinct = 0;
    int spares = 0;
    int errors = 0;

    function automatic void record(string path, bit clocked, logic d, logic scd, logic sce, logic q_before, logic q);
        string prefix = "scan_sim_tb.dut.";
        string suffix = ".u_probe";
        string name = path.substr(prefix.len(), path.len() - suffix.len() - 1);
        logic expected = clocked ? d : q_before;

        // Spare flops have every input tied low, so they sit in reset outside the chains
        if (name.substr(0, 5) == "spare_") begin
            if (chain_of.exists(name) || sce !== 1'b0 || q !== 1'b0) begin
                if (errors < 20) $error("%s: spare flop in a chain or out of reset (SCE %b, Q %b)", name, sce, q);
                errors++;
            end
            spares++;
            return;
        end
        if (!chain_of.exists(name)) begin
            if (errors < 20) $error("%s is in no chain", name);
            errors++;
            return;
        end
        if (sce !== 1'b0) begin
            if (errors < 20) $error("%s: scan enable %b at capture", name, sce);
            errors++;
        end
        if (q !== expected) begin
            if (errors < 20) $error("%s: captured %b, expected %b", name, q, expected);
            errors++;
        end
        predicted[chain_of[name]][position_of[name]] = expected;
        recorded++;
        fired += clocked;
        known += !$isunknown(expected);
        distinct += clocked && d !== scd;
    endfunction

    // Shift, capture, unload

    initial begin
        int shifts;
        int compared;

        #1;
        compared = 0;
        shifts = longest + CHECKED_BITS;
        make_patterns(shifts);
        for (int chain = 0; chain < CHAINS; chain++) begin
            predicted[chain] = {};
            repeat (length[chain]) predicted[chain].push_back(1'bx);
        end

        // Load: after m shifts the end of chain c shows the bit driven at shift m - length[c]
        @(negedge clk);
        for (int shift = 0; shift <= shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= length[chain]) begin
                    if (scan_out[chain] !== pattern[chain][shift - length[chain]]) begin
                        if (errors < 20) $error("chain %0d, shift %0d: out %b, in %0d shifts earlier %b", chain,
                            shift, scan_out[chain], length[chain], pattern[chain][shift - length[chain]]);
                        errors++;
                    end
                    compared++;
                end
                if (shift < shifts) scan_in[chain] = pattern[chain][shift];
            end
            if (shift < shifts) @(negedge clk);
        end

        // One capture with scan_en low
        scan_en = 1'b0;
        #1 -> capture_arm;
        @(negedge clk);
        -> capture_done;
        #1 scan_en = 1'b1;
        scan_in = '0;

        // Unload: the last flop of each chain comes out first
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (predicted[chain].size() != length[chain]) begin
                $error("chain %0d: %0d captured values for %0d flops", chain, predicted[chain].size(), length[chain]);
                errors++;
            end
        end
        for (int shift = 0; shift < longest; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                position = length[chain] - 1 - shift;
                if (position >= 0) begin
                    if (scan_out[chain] !== predicted[chain][position]) begin
                        if (errors < 20) $error("chain %0d, unload %0d: out %b, captured %b", chain, shift,
                            scan_out[chain], predicted[chain][position]);
                        errors++;
                    end
                    compared++;
                end
            end
            @(negedge clk);
        end

        if (recorded != chain_of.num()) begin
            $error("%0d scan flops reported a capture, the layout has %0d in its chains", recorded, chain_of.num());
            errors++;
        end
        if (fired == 0 || known == 0) begin
            $error("the capture clocked %0d flops, %0d with a known value", fired, known);
            errors++;
        end
        $display("chains of %0d, %0d, %0d, %0d, %0d and %0d flops, %0d bits compared at the chain ends",
            length[0], length[1], length[2], length[3], length[4], length[5], compared);
        $display("capture: %0d flops clocked, %0d with D unlike SCD, %0d known values of %0d", fired, distinct,
            known, recorded);
        $display("spare flops: %0d outside the chains, in reset", spares);
        if (errors) $display("SCAN SIM FAIL: %0d faults", errors);
        else $display("SCAN SIM PASS");
        $finish;
    end

endmodule

// Samples one scan flop around the capture edge and reports to the testbench
module scan_flop_probe (
    input logic CLK,
    input logic D,
    input logic SCD,
    input logic SCE,
    input logic Q
);

    bit clocked;
    logic d;
    logic scd;
    logic sce;
    logic q_before;

    always @(posedge CLK) clocked = 1'b1;

    always @(scan_sim_tb.capture_arm) begin
        clocked = 1'b0;
        d = D;
        scd = SCD;
        sce = SCE;
        q_before = Q;
    end

    always @(scan_sim_tb.capture_done) begin
        scan_sim_tb.record($sformatf("%m"), clocked, d, scd, sce, q_before, Q);
    end

endmodule

bind sg13g2_sdfrbpq_1 scan_flop_probe u_probe (.CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sg13g2_sdfrbpq_2 scan_flop_probe u_probe (.CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sg13g2_sdfrbp_1 scan_flop_probe u_probe (.CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sg13g2_sdfrbp_2 scan_flop_probe u_probe (.CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sg13g2_sdfbbp_1 scan_flop_probe u_probe (.CLK(CLK), .D(D), .SCD(SCD), .SCE(SCE), .Q(Q));
