// ============================================================================
// tb_entropy_decoder.sv   Unit testbench of the pass 1 decoder
// ============================================================================

`timescale 1ns / 1ps

module tb_entropy_decoder;

    localparam integer DEPTH = 1 << 18;

    // ========================================================================
    // Case files
    // ========================================================================

    reg  [39:0] registers [0:15];
    reg  [64:0] code      [0:DEPTH-1];
    reg  [32:0] expected  [0:DEPTH-1];
    reg  [31:0] counts    [0:15];
    reg  [32:0] positions [0:15];

    reg  [9:0]  nx;
    reg  [15:0] ny;
    reg  [8:0]  nz;
    reg  [5:0]  umax;
    reg  [3:0]  gamma0;
    reg  [3:0]  gammastar;
    reg  [31:0] segment_words;

    string      folder;
    integer     source_rate;
    integer     sink_rate;
    integer     seed;
    integer     n;

    // ========================================================================
    // Device under test
    // ========================================================================

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         start = 1'b0;
    wire        busy;
    wire        done;
    wire        error;
    wire [1:0]  error_cause;
    wire [31:0] words_read;
    wire [31:0] error_word;
    wire [1:0]  error_step;
    wire [31:0] error_position;

    // The register bank sums the word count and its step into ERROR_WORD
    assign error_position = error_word + {{30{error_step[1]}}, error_step};
    reg  [63:0] s_code_tdata;
    reg         s_code_tvalid;
    wire        s_code_tready;
    reg         s_code_tlast;
    wire [31:0] m_resid_tdata;
    wire        m_resid_tvalid;
    reg         m_resid_tready;
    wire        m_resid_tlast;

    always #5 clk = ~clk;

    hsd_entropy_decoder dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (1'b0),
        .start             (start),
        .cfg_nx            (nx),
        .cfg_ny            (ny),
        .cfg_nz            (nz),
        .cfg_umax          (umax),
        .cfg_gamma0        (gamma0),
        .cfg_gammastar     (gammastar),
        .cfg_segment_words (segment_words),
        .busy              (busy),
        .done              (done),
        .error             (error),
        .error_cause       (error_cause),
        .words_read        (words_read),
        .error_word        (error_word),
        .error_step        (error_step),
        .s_code_tdata      (s_code_tdata),
        .s_code_tvalid     (s_code_tvalid),
        .s_code_tready     (s_code_tready),
        .s_code_tlast      (s_code_tlast),
        .m_resid_tdata     (m_resid_tdata),
        .m_resid_tvalid    (m_resid_tvalid),
        .m_resid_tready    (m_resid_tready),
        .m_resid_tlast     (m_resid_tlast)
    );

    // ========================================================================
    // Streams
    // ========================================================================

    integer beats_in;
    integer beats_out;
    integer taken;
    integer received;
    integer mismatches;
    longint cycle;
    longint first_beat;
    longint last_beat;

    function automatic bit chance(input integer rate);
        chance = rate >= 100 || ($urandom % 100) < rate;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Source holds a beat until taken
    always @(posedge clk) begin
        if (s_code_tvalid && s_code_tready) begin
            taken = taken + 1;
            s_code_tvalid <= 1'b0;
        end
        if (busy && (!s_code_tvalid || s_code_tready) && taken < beats_in && chance(source_rate)) begin
            s_code_tvalid <= 1'b1;
            s_code_tdata  <= code[taken][63:0];
            s_code_tlast  <= code[taken][64];
        end
        m_resid_tready <= chance(sink_rate);
    end

    always @(posedge clk) begin
        if (m_resid_tvalid && m_resid_tready) begin
            if (received == 0) begin
                first_beat = cycle;
            end
            last_beat = cycle;
            if (received >= beats_out) begin
                $display("beat %0d: unexpected %h last %b", received, m_resid_tdata, m_resid_tlast);
                mismatches = mismatches + 1;
            end else if ({m_resid_tlast, m_resid_tdata} !== expected[received]) begin
                if (mismatches < 10) begin
                    $display("beat %0d: got %b %h, expected %b %h", received, m_resid_tlast,
                             m_resid_tdata, expected[received][32], expected[received][31:0]);
                end
                mismatches = mismatches + 1;
            end
            received = received + 1;
        end
    end

    // ========================================================================
    // Interface rules
    // ========================================================================

    integer violations;
    reg     held;
    reg  [32:0] held_beat;

    initial begin
        violations = 0;
        held       = 1'b0;
    end

    // One accumulator word is never read and written in one cycle
    always @(posedge clk) begin
        if (dut.u_accumulators.read_enable && dut.u_accumulators.write_enable
            && dut.u_accumulators.read_address == dut.u_accumulators.write_address) begin
            if (violations < 10) begin
                $display("cycle %0d: accumulator word %0d read and written", cycle,
                         dut.u_accumulators.read_address);
            end
            violations = violations + 1;
        end
    end

    // A residual beat offered stays until taken
    always @(posedge clk) begin
        if (held && (!m_resid_tvalid || {m_resid_tlast, m_resid_tdata} !== held_beat)) begin
            if (violations < 10) begin
                $display("cycle %0d: residual beat withdrawn or changed", cycle);
            end
            violations = violations + 1;
        end
        held      <= m_resid_tvalid && !m_resid_tready;
        held_beat <= {m_resid_tlast, m_resid_tdata};
    end

    // ========================================================================
    // Run
    // ========================================================================

    integer failures;
    integer passes;
    integer pass;
    longint samples;

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case=<folder>");
        end
        if (!$value$plusargs("source=%d", source_rate)) source_rate = 100;
        if (!$value$plusargs("sink=%d", sink_rate)) sink_rate = 100;
        if (!$value$plusargs("passes=%d", passes)) passes = 1;
        if ($value$plusargs("seed=%d", seed)) n = $urandom(seed);

        for (n = 0; n < 16; n = n + 1) begin
            registers[n] = 40'd0;
            counts[n]    = 32'd0;
        end
        // The error position is line 13 of counts.hex; bit 32 marks it missing
        for (n = 0; n < 16; n = n + 1) begin
            positions[n] = {1'b1, 32'd0};
        end
        $readmemh({folder, "/cfg.hex"}, registers);
        $readmemh({folder, "/code.hex"}, code);
        $readmemh({folder, "/resid_out.hex"}, expected);
        $readmemh({folder, "/counts.hex"}, counts);
        $readmemh({folder, "/counts.hex"}, positions);

        for (n = 0; n < 16; n = n + 1) begin
            case (registers[n][39:32])
                8'h14: nx            = registers[n][9:0];
                8'h18: ny            = registers[n][15:0];
                8'h1c: nz            = registers[n][8:0];
                8'h28: begin
                    umax      = registers[n][5:0];
                    gamma0    = registers[n][11:8];
                    gammastar = registers[n][15:12];
                end
                8'h2c: segment_words = registers[n];
                default: ;
            endcase
        end
        beats_in   = counts[0];
        beats_out  = counts[1];
        samples    = counts[11];
        mismatches = 0;
        failures   = 0;
        cycle      = 0;
        s_code_tvalid  = 1'b0;
        s_code_tdata   = 64'd0;
        s_code_tlast   = 1'b0;
        m_resid_tready = 1'b0;

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Passes back to back, each on the same segment
        for (pass = 0; pass < passes; pass = pass + 1) begin
            taken    = 0;
            received = 0;
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;

            fork
                begin
                    @(posedge clk iff done);
                end
                begin
                    repeat (64 + 200 * (samples + beats_in)) @(posedge clk);
                    $display("timeout");
                end
            join_any
            disable fork;

            if (!done) failures = failures + 1;
            if (received != beats_out) begin
                $display("received %0d beats, expected %0d", received, beats_out);
                failures = failures + 1;
            end
            if (error !== counts[8][0] || (error && error_cause !== counts[9][1:0])) begin
                $display("error %b cause %0d, expected %0d cause %0d", error, error_cause,
                         counts[8], counts[9]);
                failures = failures + 1;
            end
            if (words_read !== counts[10]) begin
                $display("words read %0d, expected %0d", words_read, counts[10]);
                failures = failures + 1;
            end
            // Error position, 0 after a pass without error
            if (positions[12][32]) begin
                $display("counts.hex holds no error position (line 13)");
                failures = failures + 1;
            end else if (error_position !== positions[12][31:0]) begin
                $display("error word %0d, expected %0d", error_position, positions[12][31:0]);
                failures = failures + 1;
            end
            if (received > 1) begin
                $display("cycles %0d beats %0d residuals %0d ratio %0.1f",
                         last_beat - first_beat + 1, received, samples,
                         1000.0 * (last_beat - first_beat + 1) / samples);
            end
            repeat (3) @(posedge clk);
        end

        failures = failures + mismatches + violations;
        $display("%s %s", failures == 0 ? "PASS" : "FAIL", folder);
        $finish;
    end

endmodule
