--- a/tb/README.rst
+++ b/tb/README.rst
@@ -91,35 +91,35 @@
 ======
 
 The twelve runs are listed below with their Verilator run times on the
-RTL of release 2.0, measured in one pass of ``tests/run_bench.sh``. The
-times it printed add up to 11.7 s.
+patched RTL of release 2.1, measured in one pass of
+``tests/run_bench.sh``. The times it printed add up to 10.9 s.
 
 ====================  =======================================  ==================  ======
 Run                   Checks                                   Cases               Time
 ====================  =======================================  ==================  ======
-``workload``          Both passes, source always valid, sink   workload            2.1 s
+``workload``          Both passes, source always valid, sink   workload            1.9 s
                       always ready, figures below
-``near_lossless``     Both passes                              nl_m2, nl_m31,      0.2 s
+``near_lossless``     Both passes                              nl_m2, nl_m31,      0.1 s
                                                                first_sample,
                                                                lossless
-``entropy``           Both passes, escape figure               gamma11, gamma4,    1.6 s
+``entropy``           Both passes, escape figure               gamma11, gamma4,    1.0 s
                                                                escapes, umax,
                                                                lowcodes,
                                                                longcodes
-``short_lines``       Both passes                              short_nx1 to        0.2 s
+``short_lines``       Both passes                              short_nx1 to        0.1 s
                                                                short_nx6
 ``few_bands``         Both passes                              nz1, nz2, nz3       0.1 s
-``wide``              Both passes                              wide, deep          0.6 s
-``random_flow``       Both passes with random ``tvalid``,      nl_m2, short_nx3,   0.8 s,
+``wide``              Both passes                              wide, deep          0.7 s
+``random_flow``       Both passes with random ``tvalid``,      nl_m2, short_nx3,   1.0 s,
                       ``tready`` and AXI4-Lite delays, made    nz3, nz1, escapes,  1.2 s
                       with seeds 1 and 2, then pass 1 with     deep,
                       segment words offered in 4 % of the      err_truncated,
                       cycles                                   first_sample,
                                                                lowcodes, deep
-``axil``              Register access rules of section 3.1     first_sample,       0.4 s
-                                                               err_corrupt,
+``axil``              Register access rules of section 3.1,    first_sample,       0.6 s
+                      ``IRQ_STATUS`` checks of section 6       err_corrupt,
                                                                gamma4, gamma11
-``segment_errors``    Error passes, each followed by a good    err_truncated,      1.2 s
+``segment_errors``    Error passes, each followed by a good    err_truncated,      0.9 s
                       pass                                     err_length,
                                                                err_padded,
                                                                err_overlong,
@@ -127,13 +127,13 @@
                                                                lossless, and the
                                                                cases of
                                                                section 5
-``reset_alone``       Each reset alone during each pass and    lossless,           0.4 s
+``reset_alone``       Each reset alone during each pass and    lossless,           0.3 s
                       with no pass running                     err_codeword_last,
                                                                err_truncated,
                                                                err_padded,
                                                                err_corrupt,
                                                                err_overlong
-``reset_min``         Resets of minimum length, section 3.2    first_sample        2.9 s
+``reset_min``         Resets of minimum length, section 3.2    first_sample        3.0 s
 ====================  =======================================  ==================  ======
 
 A pass 1 check compares every residual beat, the number of segment words
@@ -167,26 +167,28 @@
 
 Every run first loads ``id.hex`` from the folder of the case files. It
 holds one word, the ``ID`` value that the case generator takes from the
-reference model ("HSD decoder: test cases", section 2), 0x4853_4402 in
-release 2.0. The run fails if the file is missing or does not hold exactly
+reference model ("HSD decoder: test cases", section 2), 0x4853_4403 in
+release 2.1. The run fails if the file is missing or does not hold exactly
 one value, and every read of ``ID`` below is compared with that word: the
 reset value in ``axil``, after writes to the read-only registers and after
 ``reg_rst_n``, the reads with address bits 1 and 0 set, the read held
 behind a response, and in ``reset_alone`` the read offered as
 ``reg_rst_n`` ends.
 
-This check was seen to fail on bad inputs on the RTL of release 2.0. With
-a copy of the cases whose ``id.hex`` holds 0x4853_4401, the value of
-releases 1.0 and 1.1, ``axil`` stops with "after reset, ID: register 0x00
-reads 0x48534402, expected 0x48534401" and ``reset_alone`` with "read
-offered as reg_rst_n ends returns 0x48534402". With ``id.hex`` removed,
-or holding only its first line, ``axil`` stops at its start with "cannot
-read .../id.hex" or ".../id.hex does not hold one value".
+This check was seen to fail on bad inputs on the RTL of release 2.1. With
+a copy of the cases whose ``id.hex`` holds 0x4853_4402, the value of
+release 2.0, ``axil`` stops with "after reset, ID: register 0x00 reads
+0x48534403, expected 0x48534402" and ``reset_alone`` with "read offered
+as reg_rst_n ends returns 0x48534403". With ``id.hex`` removed, or
+holding only its first line, ``axil`` stops at its start with "cannot
+read .../id.hex" or ".../id.hex does not hold one value". The same checks
+had failed in the same way on the RTL of release 2.0 with the value of
+releases 1.0 and 1.1.
 
 ``axil`` reads the reset value of every register, with address bits 1 and
-0 set as well, and reads 0 at every unmapped address before and after
-writing it. It writes every read-only register and checks that nothing
-changes. Every read-write register is written with all ones, all zeros
+0 set as well, and reads 0 at every unmapped address (0x3C to 0xFC) before
+and after writing it. It writes every read-only register and checks that
+nothing changes. Every read-write register is written with all ones, all zeros
 and two patterns, then byte by byte with each strobe, with two strobes and
 with none. Accesses run back to back and with random delays, with AW
 before W and W before AW, and with a read of the register being written
@@ -209,7 +211,7 @@
 programmed again. ``irq`` is checked against each enable, each flag, two
 flags together and the ``STATUS`` writes that clear one flag, with zero and
 with other flags. A ``reg_rst_n`` at the end returns every register to its
-reset value.
+reset value. ``IRQ_STATUS`` is checked as section 6 describes.
 
 3.2 Resets
 ----------
@@ -261,7 +263,9 @@
 
 The mutants below survive every run. No input makes their ports differ
 from the specification, so they are kept as listed weaknesses and not
-answered with a test.
+answered with a test. They are the only survivors of the sign-off runs on
+the RTL of release 2.0 and on the patched RTL of release 2.1 (sections 5.1
+and 6.2).
 
 ========================================  ===================================================
 Mutant                                    Reason
@@ -303,7 +307,7 @@
   every run. ``load_values`` wants 13 values in ``counts.hex``.
 * ``axil`` reads 0 from ``ERROR_WORD`` after each reset and writes all ones
   to it with the other read-only registers. The unmapped addresses start at
-  0x38. Each refused start also checks that ``ERROR_WORD`` is unchanged,
+  0x3C (0x38 before release 2.1). Each refused start also checks that ``ERROR_WORD`` is unchanged,
   and pass 2 of first_sample is followed by a read of it.
 * ``segment_errors`` runs 16 error cases: err_truncated, err_length,
   err_padded, err_overlong, err_corrupt, err_length_first, err_length_last, err_underrun_first, err_underrun_end,
@@ -374,7 +378,8 @@
 1.1. On the RTL of release 2.0, with its expected ``ID`` still 0x4853_4401,
 it failed the ``ID`` reads of ``reset_values`` and ``register_access``
 (57 passed, 7 failed); with 0x4853_4402 it passed in full (64 passed, 0
-failed).
+failed). On the RTL of release 2.1 it expects 0x4853_4403 and
+probes 0x3C as its unmapped word, and passed in full (64 passed, 0 failed).
 
 5.1 Sign-off figures
 --------------------
@@ -471,3 +476,129 @@
 * The read at the loading edge is placed by its timing in one flow of
   the bench, with the edge found from ``irq``; a read taken at that edge
   with random delays is not tried.
+
+6 IRQ_STATUS
+============
+
+The read-only register ``IRQ_STATUS`` at 0x38 is new in release 2.1 ("HSD
+decoder: ports and registers", section 4). Bits 0, 1 and 2 are
+``STATUS.DONE``, ``STATUS.ERROR`` and ``STATUS.REFUSED``, each ANDed with
+its enable in ``IRQ_ENABLE``, and the other bits read 0. The reference
+model holds no register model, so the bench forms the expected value from
+the flags and enables that it has set. The checks below run in ``axil``
+unless another run is named.
+
+* Every combination of the three flags and the three enables, 64 in all.
+  Each set of flags is raised from none: pass 1 of err_corrupt sets DONE
+  and ERROR, pass 1 of first_sample sets DONE alone, a START with both
+  bits sets REFUSED, and a W1C of DONE leaves ERROR alone. Each of the
+  eight enables is then written and ``IRQ_STATUS`` is read, and the flags
+  are read back unchanged.
+* The reset value 0 is read after reset, after ``reg_rst_n`` and after a
+  write of all ones with the other read-only registers. With every flag
+  and enable set, writes of 0, of all ones, and of all ones with only byte
+  1 strobed (the byte of the flags in ``STATUS``) change nothing.
+  ``IRQ_STATUS`` must then read 0x7 at 0x38 to 0x3B, and the flags and
+  ``IRQ_ENABLE`` must be kept.
+* A write and a read of ``IRQ_STATUS`` are offered together, with the read
+  delayed by 0 to 3 ``reg_clk`` cycles. The writes are a W1C of each flag
+  in turn from all three set, an ``IRQ_ENABLE`` write that clears and one
+  that sets each enable with all flags set, and a START with both bits,
+  which is refused. The write takes effect at the edge at which ``bvalid``
+  rises. A read taken at or before that edge must return the value before
+  the write, and a later one the value after it. Every kind of write met
+  its edge: one W1C of each flag, two ``IRQ_ENABLE`` writes for each
+  enable and one refused start.
+* ``IRQ_STATUS`` is read back to back, one read every two ``reg_clk``
+  cycles, while pass 1 of first_sample and of err_corrupt ends, from four
+  starting offsets each and with every enable set. The flags are set at the
+  edge at which ``irq`` rises. A read taken at that edge must return 0, and
+  the first read after it 0x1 or 0x3. Two of the four passes of each case
+  met the edge, and the run fails if none does.
+* With every flag and enable set (``IRQ_STATUS`` reads 0x7), ``reg_rst_n``
+  is held for 10 ``reg_clk`` cycles, and a read offered as it ends must
+  return 0.
+* ``reset_alone`` reads 0x4 after a START refused while the core is in
+  reset with every enable set, and 0 after the W1C of REFUSED.
+* At every read of ``IRQ_STATUS``, in every run, a monitor compares ``irq``
+  in the cycle before the edge that takes the read with the OR of the bits
+  returned. ``irq`` is loaded at that edge from the same flags and
+  enables, so the two must agree. ``axil`` made 347 such reads, and it
+  fails if it sees 100 or fewer.
+
+6.1 Checks seen to fail
+-----------------------
+
+The checks were run on the register bank of release 2.0, in a scratch
+copy of the patched sources whose ``rtl/hsd_regbank.v`` was replaced by
+that of release 2.0, built and run with ``tests/run_bench.sh axil
+reset_alone``. ``axil`` stopped with "after
+reset, ID: register 0x00 reads 0x48534402, expected 0x48534403", and
+``reset_alone`` with "IRQ_STATUS read returns 0x00000000 while irq is 1".
+With a copy of the cases whose ``id.hex`` holds 0x4853_4402, so that
+``ID`` passes, both runs stopped with "IRQ_STATUS read returns 0x00000000
+while irq is 1", ``axil`` at the first combination with a flag enabled.
+
+The sign-off configuration of release 2.1 plants three faults, each a
+patch in ``tests/faults`` that drops the enable from one bit of
+``IRQ_STATUS`` in the patched copy. The check (``signoff run
+signoff/hsd_eco2.toml --only faults``) passed, 3 of 3, in 263 s. Each
+fault stopped ``axil`` at the irq check, with "IRQ_STATUS read returns
+0x00000001 while irq is 0" for DONE, 0x00000002 for ERROR and 0x00000004
+for REFUSED.
+
+Eight mutants of the register bank were written by hand into a scratch
+copy of the patched RTL, each switched on by a plusarg, and run with
+``axil`` and ``reset_alone``. All eight stop ``axil``, with the first
+failures listed below. ``reset_alone`` catches mutant 4 alone.
+
+==  ================================================  ==========================================
+#   Mutant                                            First failure in ``axil``
+==  ================================================  ==========================================
+1   Flags taken after the edge (the flags' next       W1C of DONE read at its edge returns 0x6,
+    values)                                           expected 0x7
+2   Enables taken after the edge                      Read at the edge of an ``IRQ_ENABLE``
+                                                      write returns 0x6, expected 0x7
+3   Bit 0 without ``IRQ_ENABLE.DONE``                 Read returns 0x1 while ``irq`` is 0
+4   Bits moved up by one place                        DONE with enable 1 reads 0x2, expected 0x1
+5   A write to 0x38 also writes ``IRQ_ENABLE``        ``IRQ_ENABLE`` reads 0x7 after the writes
+                                                      to read-only addresses
+6   Enables of bits 0 and 1 swapped                   Read returns 0 while ``irq`` is 1
+7   Bit 0 also carries ``STATUS.BUSY``                Read returns 0x1 while ``irq`` is 0
+8   A write to 0x38 also acts as a W1C of ``STATUS``  ``IRQ_STATUS`` reads 0 after writes to
+                                                      it, expected 0x7
+==  ================================================  ==========================================
+
+6.2 Sign-off figures of release 2.1
+-----------------------------------
+
+Sign-off of the bench on the patched copy (``signoff run
+signoff/hsd_eco2.toml --only lock,design,bench,coverage,mutants -j 6``),
+which took 536 s, gave the results below.
+
+================================  =======================================
+Check                             Result
+================================  =======================================
+Runs                              12 of 12 pass, 14.2 s of simulation
+                                  in all (at most 40 s)
+Lines                             97.6 %, 1,642 of 1,682 (at least 90 %)
+Branches                          95.7 %, 825 of 862 (at least 90 %)
+Mutants, all modules              29 of 30 caught (at least 85 %)
+Mutants, control logic            17 of 20 caught (at least 70 %)
+================================  =======================================
+
+The three lines and the case item that ``IRQ_STATUS`` adds to the register
+bank are covered. None of the 53 drawn mutants (3 of them proved
+equivalent) lies on those lines, which is why the hand mutants of section
+6.1 and the planted faults were run. The four survivors are those of
+section 4.1.
+
+6.3 Known misses of the IRQ_STATUS checks
+-----------------------------------------
+
+* Only ``axil`` and ``reset_alone`` read ``IRQ_STATUS``. The other runs
+  check ``irq`` and ``STATUS`` alone.
+* The reads at the edge of a write or of the end of a pass are placed by
+  their timing in one flow, with no random AXI4-Lite delays.
+* ERROR is set only together with DONE, so a read at the edge that sets
+  ERROR alone cannot be made.
--- a/tb/hsd_tb.sv
+++ b/tb/hsd_tb.sv
@@ -30,7 +30,8 @@
     localparam logic [7:0] REG_SEGMENT_WORDS = 8'h2C;
     localparam logic [7:0] REG_WORDS_READ    = 8'h30;
     localparam logic [7:0] REG_ERROR_WORD    = 8'h34;
-    localparam logic [7:0] REG_UNMAPPED      = 8'h38;
+    localparam logic [7:0] REG_IRQ_STATUS    = 8'h38;
+    localparam logic [7:0] REG_UNMAPPED      = 8'h3C;
 
     localparam logic [31:0] STATUS_BUSY       = 32'h0000_0001;
     localparam logic [31:0] STATUS_PASS       = 32'h0000_0002;
@@ -354,6 +355,45 @@
         if (irq_quiet && irq) fail("irq raised where no enabled event may be set");
     end
 
+    // IRQ_STATUS as the STATUS flags and IRQ_ENABLE give it
+    function automatic logic [31:0] irq_status_of(input logic [31:0] status,
+                                                  input logic [31:0] enable);
+        return {29'd0, status[10:8] & enable[2:0]};
+    endfunction
+
+    // Sampled where the master samples, in the low half of reg_clk. The
+    // edge that takes an IRQ_STATUS read also loads irq, so irq before that
+    // edge must equal the OR of the bits that the read returns.
+    logic   irq_at_read      = 1'b0;
+    bit     irq_read_open    = 0;
+    int     irq_status_reads = 0;
+    logic   bvalid_before    = 1'b0;
+    longint write_edge       = 0;
+
+    always @(negedge clk) begin
+        if (!reg_clk) begin
+            if (!reg_rst_n) begin
+                irq_read_open = 0;
+            end else begin
+                if (irq_read_open && s_axil_rvalid && s_axil_rready) begin
+                    irq_read_open = 0;
+                    irq_status_reads++;
+                    if (irq_at_read !== |s_axil_rdata[2:0])
+                        fail($sformatf("IRQ_STATUS read returns 0x%08h while irq is %b",
+                                       s_axil_rdata, irq_at_read));
+                end
+                if (s_axil_arvalid && s_axil_arready && s_axil_araddr[7:2] == REG_IRQ_STATUS[7:2]) begin
+                    irq_read_open = 1;
+                    irq_at_read = irq;
+                end
+            end
+
+            // A write takes effect at the edge where bvalid rises
+            if (s_axil_bvalid && !bvalid_before) write_edge = u_axil.cycle;
+            bvalid_before = s_axil_bvalid;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Registers
     // ------------------------------------------------------------------------
@@ -1018,6 +1058,7 @@
             expect_reg(RW_ADDRESS[i], RW_RESET[i], {what, ", read-write register"});
         expect_reg(REG_WORDS_READ, 32'h0, {what, ", WORDS_READ"});
         expect_reg(REG_ERROR_WORD, 32'h0, {what, ", ERROR_WORD"});
+        expect_reg(REG_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS"});
     endtask
 
     // Sampled in the low half of the reg_clk cycle after the write response
@@ -1097,6 +1138,7 @@
         reg_write(REG_CONFIG, 32'hFFFF_FFFF);
         reg_write(REG_WORDS_READ, 32'hFFFF_FFFF);
         reg_write(REG_ERROR_WORD, 32'hFFFF_FFFF);
+        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
         reg_write(REG_STATUS, 32'hFFFF_FFFF);
         reg_write(REG_CONTROL, 32'hFFFF_FFFC);
         check_reset_values("after writes to read-only and unmapped addresses");
@@ -1277,6 +1319,8 @@
         expect_irq(1'b0, "ERROR cleared");
         expect_flags(32'h0, "ERROR cleared");
 
+        test_irq_status();
+
         // Writes during pass 2 are kept for the next pass
         reg_write(REG_IRQ_ENABLE, 32'h0);
         reg_write(REG_STATUS, STATUS_FLAGS);
@@ -1310,11 +1354,192 @@
         run_pass2();
         $display("case %-14s passed from registers written during the pass before", "gamma11");
 
-        // Register reset alone returns every register to its reset value
+        // Register reset alone returns every register to its reset value.
+        // IRQ_STATUS is read in the first cycle after it, from all flags and
+        // enables set before it.
+        raise_flags(STATUS_FLAGS);
+        reg_write(REG_IRQ_ENABLE, 32'h7);
+        expect_reg(REG_IRQ_STATUS, 32'h7, "all flags and enables before reg_rst_n");
+        assert_reg_reset();
         irq_quiet = 1;
-        hold_reg_reset(10);
-        wait_reg_cycles(2);
+        repeat (20) @(negedge clk);
+        do @(negedge clk); while (!reg_clk);
+        reg_rst_n = 1'b1;
+        reset_release_time = $realtime;
+        u_axil.act_now();
+        reg_read(REG_IRQ_STATUS, value);
+        check(value === 32'h0,
+              $sformatf("IRQ_STATUS read offered as reg_rst_n ends returns 0x%08h", value));
         check_reset_values("after reg_rst_n");
+        check(irq_status_reads > 100,
+              $sformatf("only %0d IRQ_STATUS reads were compared with irq", irq_status_reads));
+        $display("irq equal to the OR of the IRQ_STATUS bits at all %0d reads of it",
+                 irq_status_reads);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // IRQ_STATUS
+    // ------------------------------------------------------------------------
+
+    // Sets exactly the given flags from none: an error pass sets DONE and
+    // ERROR, a good pass DONE alone, and a start with both bits REFUSED
+    task automatic raise_flags(input logic [31:0] flags);
+        reg_write(REG_STATUS, STATUS_FLAGS);
+        if (flags & (STATUS_DONE | STATUS_ERROR)) begin
+            load_case((flags & STATUS_ERROR) ? "err_corrupt" : "first_sample");
+            program_case();
+            arm_pass1();
+            start_pass(1);
+            finish_pass1(0);
+            if (!(flags & STATUS_DONE)) reg_write(REG_STATUS, STATUS_DONE);
+        end
+        if (flags & STATUS_REFUSED) reg_write(REG_CONTROL, 32'h3);
+        expect_flags(flags, $sformatf("flags 0x%0h raised", flags));
+    endtask
+
+    // A write and an IRQ_STATUS read are offered together, the read lag
+    // reg_clk cycles later. A read taken up to the edge at which the write
+    // takes effect returns the value before, a later one the value after.
+    task automatic race_irq_status(input logic [7:0] address, input logic [31:0] data,
+                                   input int lag, input logic [31:0] earlier,
+                                   input logic [31:0] later, input string what,
+                                   output bit met);
+        logic [31:0] value;
+        fork
+            reg_write(address, data);
+            begin
+                repeat (lag) @(posedge reg_clk);
+                reg_read(REG_IRQ_STATUS, value);
+            end
+        join
+        met = u_axil.ar_cycle == write_edge;
+        if (u_axil.ar_cycle <= write_edge && value !== earlier)
+            fail($sformatf("%s: IRQ_STATUS read at edge %0d, write at edge %0d, returns 0x%08h, expected 0x%08h",
+                           what, u_axil.ar_cycle, write_edge, value, earlier));
+        if (u_axil.ar_cycle > write_edge && value !== later)
+            fail($sformatf("%s: IRQ_STATUS read at edge %0d, after the write at edge %0d, returns 0x%08h, expected 0x%08h",
+                           what, u_axil.ar_cycle, write_edge, value, later));
+    endtask
+
+    // IRQ_STATUS is read back to back while pass 1 ends, with every enable
+    // set. The flags are set at the edge where irq rises: a read taken at
+    // that edge returns 0, and the first one after it the flags.
+    task automatic irq_status_at_done(input string name, input logic [31:0] later,
+                                      output int met);
+        logic [31:0] value;
+        int          reads;
+        met = 0;
+        load_case(name);
+        program_case();
+        reg_write(REG_IRQ_ENABLE, 32'h7);
+        for (int offset = 0; offset < 4; offset++) begin
+            arm_pass1();
+            start_pass(1);
+            wait_reg_cycles(offset);
+            irq_rise = 0;
+            reads = 0;
+            forever begin
+                reg_read(REG_IRQ_STATUS, value);
+                reads++;
+                if (irq_rise == 0 || u_axil.ar_cycle <= irq_rise) begin
+                    if (value !== 32'h0)
+                        fail($sformatf("%s: IRQ_STATUS read at edge %0d, flags set at edge %0d, returns 0x%08h, expected 0",
+                                       name, u_axil.ar_cycle, irq_rise, value));
+                    if (u_axil.ar_cycle == irq_rise) met++;
+                end else begin
+                    if (value !== later)
+                        fail($sformatf("%s: IRQ_STATUS read at edge %0d, after the flags at edge %0d, returns 0x%08h, expected 0x%08h",
+                                       name, u_axil.ar_cycle, irq_rise, value, later));
+                    break;
+                end
+                if (reads > 20_000) fail($sformatf("%s: irq never rose at the end of pass 1", name));
+            end
+            finish_pass1();
+        end
+    endtask
+
+    task automatic test_irq_status();
+        logic [31:0] flags;
+        logic [31:0] lower;
+        int          met_clear [3];
+        int          met_enable [3];
+        int          met_refused;
+        int          met_done;
+        int          met_error;
+        bit          met;
+
+        // Every combination of the three flags and the three enables
+        for (int set = 0; set < 8; set++) begin
+            flags = set << 8;
+            raise_flags(flags);
+            for (int enable = 0; enable < 8; enable++) begin
+                reg_write(REG_IRQ_ENABLE, enable);
+                expect_reg(REG_IRQ_STATUS, irq_status_of(flags, enable),
+                           $sformatf("IRQ_STATUS with flags 0x%0h and enables %0d", flags, enable));
+            end
+            expect_flags(flags, "flags after the enables were written");
+        end
+
+        // Read only, with address bits 1 and 0 ignored
+        reg_write(REG_IRQ_STATUS, 32'h0);
+        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0010);
+        for (int low = 0; low < 4; low++)
+            expect_reg(REG_IRQ_STATUS | low, 32'h7, "IRQ_STATUS after writes to it");
+        expect_flags(STATUS_FLAGS, "flags after writes to IRQ_STATUS");
+        expect_reg(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writes to IRQ_STATUS");
+        $display("IRQ_STATUS correct for all 64 flag and enable combinations, and read only");
+
+        // Reads in the cycle of a W1C write to STATUS, one flag at a time
+        met_clear = '{0, 0, 0};
+        reg_write(REG_IRQ_ENABLE, 32'h7);
+        for (int lag = 0; lag < 4; lag++) begin
+            raise_flags(STATUS_FLAGS);
+            lower = 32'h7;
+            for (int bit_index = 0; bit_index < 3; bit_index++) begin
+                race_irq_status(REG_STATUS, STATUS_DONE << bit_index, lag, lower,
+                                lower & ~(32'h1 << bit_index),
+                                $sformatf("W1C of STATUS bit %0d", 8 + bit_index), met);
+                met_clear[bit_index] += met;
+                lower = lower & ~(32'h1 << bit_index);
+            end
+        end
+
+        // Reads in the cycle of an IRQ_ENABLE write that clears or sets one enable
+        met_enable = '{0, 0, 0};
+        raise_flags(STATUS_FLAGS);
+        for (int lag = 0; lag < 4; lag++)
+            for (int bit_index = 0; bit_index < 3; bit_index++) begin
+                lower = 32'h7 & ~(32'h1 << bit_index);
+                race_irq_status(REG_IRQ_ENABLE, lower, lag, 32'h7, lower,
+                                $sformatf("IRQ_ENABLE bit %0d cleared", bit_index), met);
+                met_enable[bit_index] += met;
+                race_irq_status(REG_IRQ_ENABLE, 32'h7, lag, lower, 32'h7,
+                                $sformatf("IRQ_ENABLE bit %0d set", bit_index), met);
+                met_enable[bit_index] += met;
+            end
+
+        // Reads in the cycle of a refused start
+        met_refused = 0;
+        reg_write(REG_STATUS, STATUS_FLAGS);
+        for (int lag = 0; lag < 4; lag++) begin
+            race_irq_status(REG_CONTROL, 32'h3, lag, 32'h0, 32'h4, "start refused", met);
+            met_refused += met;
+            reg_write(REG_STATUS, STATUS_REFUSED);
+        end
+
+        // Reads in the cycle in which a pass sets DONE, or DONE and ERROR
+        irq_status_at_done("first_sample", 32'h1, met_done);
+        irq_status_at_done("err_corrupt", 32'h3, met_error);
+
+        check(met_clear[0] > 0 && met_clear[1] > 0 && met_clear[2] > 0 &&
+              met_enable[0] > 0 && met_enable[1] > 0 && met_enable[2] > 0 &&
+              met_refused > 0 && met_done > 0 && met_error > 0,
+              "an IRQ_STATUS read never met the edge of its write or event");
+        $display("IRQ_STATUS read at the edge of a W1C write %0d, %0d and %0d times, of an IRQ_ENABLE write %0d, %0d and %0d times, of a refused start %0d times and of the end of a pass %0d and %0d times: the value before",
+                 met_clear[0], met_clear[1], met_clear[2], met_enable[0], met_enable[1],
+                 met_enable[2], met_refused, met_done, met_error);
+        reg_write(REG_IRQ_ENABLE, 32'h0);
     endtask
 
     // ------------------------------------------------------------------------
@@ -1422,8 +1647,10 @@
             !== (STATUS_CORE_RESET | STATUS_REFUSED))
             fail($sformatf("STATUS 0x%08h after a start while the core is in reset", status));
         expect_irq(1'b1, "REFUSED while the core is in reset");
+        expect_reg(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a start refused in core reset");
         clear_flags(STATUS_REFUSED);
         expect_irq(1'b0, "REFUSED cleared while the core is in reset");
+        expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with REFUSED cleared in core reset");
         irq_quiet = 1;
         code_hold = 1'b1;
         u_code.start(count_of(COUNT_CODE), 100, stream_seed());
