--- a/tb/README.rst
+++ b/tb/README.rst
@@ -123,15 +123,24 @@
                                                                err_padded,
                                                                err_overlong,
                                                                err_corrupt,
-                                                               lossless
-``reset_alone``       Each reset alone during each pass and    lossless            0.2 s
-                      with no pass running
+                                                               lossless, and in
+                                                               release 1.1 the
+                                                               cases of
+                                                               section 5
+``reset_alone``       Each reset alone during each pass and    lossless, and in    0.2 s
+                      with no pass running                     release 1.1
+                                                               err_codeword_last,
+                                                               err_truncated,
+                                                               err_padded,
+                                                               err_corrupt,
+                                                               err_overlong
 ``reset_min``         Resets of minimum length, section 3.2    first_sample        2.7 s
 ====================  =======================================  ==================  ======
 
 A pass 1 check compares every residual beat, the number of segment words
 taken, ``STATUS`` at the end of the pass (``DONE``, and ``ERROR`` with
-``CAUSE`` for the error cases) and ``WORDS_READ``. An error pass may send
+``CAUSE`` for the error cases), ``WORDS_READ`` and, in release 1.1,
+``ERROR_WORD``. An error pass may send
 fewer residual beats than the file holds, and each one it sends must
 match. The exception is an error found after the last residual, which the
 file shows as an even number of samples and every residual decoded
@@ -263,3 +272,182 @@
                                           gives the value of the ``phase[0]`` load, and the
                                           register is read only in frames with ``run`` high.
 ========================================  ===================================================
+
+5 Release 1.1 (ECO 1): ERROR_WORD
+=================================
+
+Release 1.1 adds the read-only register ``ERROR_WORD`` at 0x34 ("HSD
+decoder: ports and registers", section 4.1). The bench changes below check
+it against the reference model, whose value is line 13 of each case's
+``counts.hex``. The times in section 3 are those of release 1.0; with
+these changes the twelve runs took 11.9 s together in one pass of
+``tests/run_bench.sh`` on the patched RTL, ``segment_errors`` 0.9 s and
+``reset_alone`` 0.3 s of it. With err_rescale_beyond and err_rescale_length
+added, ``segment_errors`` alone took 1.0 s.
+
+* Every pass 1 check reads ``ERROR_WORD`` after ``WORDS_READ``: the
+  model's position after an error pass, 0 after every other pass 1, in
+  every run. ``load_values`` now wants 13 values in ``counts.hex``.
+* ``axil`` reads 0 from ``ERROR_WORD`` after each reset and writes all ones
+  to it with the other read-only registers. The unmapped addresses start at
+  0x38. Each refused start also checks that ``ERROR_WORD`` is unchanged,
+  and pass 2 of first_sample is followed by a read of it.
+* ``segment_errors`` runs 16 error cases: the five of release 1.0 and
+  err_length_first, err_length_last, err_underrun_first, err_underrun_end,
+  err_codeword_first, err_codeword_last, err_boundary, err_rescale,
+  err_pending_step, err_rescale_beyond and err_rescale_length ("HSD
+  decoder: test cases", section 1). These hold each cause at its first and
+  its last word (word 2 for CODEWORD, which cannot stop in word 1), every
+  bit read, a residual step across a word boundary, CODEWORDs found by the
+  staged check, a rescale bit that decides the word, a residual that reads
+  no bit, a residual above 65,535 whose rescale bit lies beyond the
+  segment or in a faulty beat, and a low-entropy code still holding
+  symbols at the end (err_corrupt). Each is followed by a lossless pass,
+  which must read 0. After err_truncated a write to ``ERROR_WORD``, a
+  refused start and pass 2 must leave it unchanged. The 16 cases then run
+  again with segment words offered in 3 to 40 % of the cycles and random
+  ``m_resid_tready``, and err_padded, err_codeword_first and err_boundary,
+  which stop before the last word, 16 times each with random timing, so
+  that a word is also taken in the cycle in which the decoder stops.
+* ``segment_errors`` then reads ``ERROR_WORD`` back to back, one read every
+  two ``reg_clk`` cycles, while pass 1 of err_truncated or err_padded ends,
+  from four starting offsets. The loading edge is found from ``irq``, with
+  only ``IRQ_ENABLE.DONE`` set: the register bank sets ``STATUS.DONE`` and
+  loads ``ERROR_WORD`` at one edge. A read taken at that edge must return
+  the value before the pass, and one taken later the new value. The run
+  fails if no read meets the edge. In the runs of section 5.1, two of the
+  four passes met it, and each returned the value before the pass.
+* ``reset_alone`` starts with an error pass, so that ``ERROR_WORD`` is not
+  0, and checks that ``rst_n`` during pass 1 leaves it. Then: ``rst_n``
+  abandons pass 1 of err_padded while it drains the segment, having found
+  its error, with the code stream held after 8 words; ``ERROR_WORD`` and
+  ``WORDS_READ`` keep the values of the pass before, also through the pass
+  2 that follows, and the next pass 1 loads its own. ``reg_rst_n`` with no
+  pass running returns ``ERROR_WORD`` to 0. ``reg_rst_n`` during pass 1 of
+  err_overlong returns it to 0, and the end of that pass loads 34.
+  ``reg_rst_n`` during the following pass 2 returns it to 0, and the end of
+  pass 2 must not load the value that the core still holds.
+
+The checks were seen to fail on bad inputs: a copy of the cases with
+line 13 of err_underrun_first changed from 1 to 2 stops ``segment_errors``
+with "err_underrun_first ERROR_WORD: register 0x34 reads 0x00000001,
+expected 0x00000002", and one with line 13 of err_padded removed stops it
+with "does not hold 13 values". Line 13 of err_rescale_beyond changed from
+8 to 9, the position that the step would give if it were taken, stops it
+with "err_rescale_beyond ERROR_WORD: register 0x34 reads 0x00000008,
+expected 0x00000009", and the same change in err_rescale_length stops it
+in the same way.
+
+The unit bench of the pass 1 decoder (``tests/unit/entropy``) checks the
+decoder's word count plus its step (``error_word`` and ``error_step``,
+which the register bank adds) against line 13 as well. ``make_positions.py``
+there writes 1,662 faulty segments of four small images: every single bit
+flip, each number of missing words, each beat carrying ``tlast`` or none,
+and zero words added at either end. All 1,662 gave the model's position
+in three runs of the unit bench, with source and sink rates of 100 % and
+100 %, 20 % and 50 %, and 5 % and 100 %, two passes each, and every case
+of ``tests/cases`` did at 100 % and 100 % and at 30 % and 40 %
+(err_rescale_beyond and err_rescale_length were run on their own at both
+rates, at 30 % and 40 % with two passes). A model
+that counts the bits read up to the failing bit, instead of stopping at
+the start of the failing step, differs from the decoder in 279 of the
+1,662. The control unit bench's decoder stand-in gives a word count of its
+segment length plus 3 and a step of -1 after an error, and clears both at
+the start; that
+bench checks ``ERROR_WORD`` after each pass 1 of its decode tests, at its
+reset value and against writes, and checks that the control unit's copy
+keeps the last position while the next pass 1 runs and is cleared by a
+core reset. It passed in full (64 passed, 0 failed).
+
+5.1 Sign-off figures
+--------------------
+
+Sign-off of the patched copy (``make eco-src``, then ``signoff run
+signoff/hsd_eco1.toml --only lock,design,bench,coverage,mutants -j 6``),
+on the bench, cases and RTL of release 1.1 with err_rescale_beyond and
+err_rescale_length added:
+
+================================  =======================================
+Check                             Result
+================================  =======================================
+Runs                              12 of 12 pass
+Lines                             97.6 %, 1,639 of 1,679 (at least 90 %)
+Branches                          95.7 %, 824 of 861 (at least 90 %)
+Mutants, all modules              29 of 30 caught (at least 85 %)
+Mutants, control logic            17 of 20 caught (at least 70 %)
+================================  =======================================
+
+The same check in release 1.1's sign-off run, before those two cases
+were added, reached 823 of 861 branches (95.6 %). The branch gained is
+the CODEWORD arm for a residual above 65,535 whose rescale bit cannot be
+read (``cause_d`` in the decoder's DECODE state). Every line and branch
+of the logic that ECO 1 adds is reached. The four survivors are those of release 1.0 in section 4.1: ``memory_enable`` of a
+line SRAM stuck at 1, ``start_take`` inverted as the enable of
+``cfg_vmin`` and of ``cfg_vmax``, and ``phase[0] & run`` stuck at 1 for
+``diff_north_west``. No drawn mutant lies in the ECO's logic (section
+5.2). A run of the same check on the previous bench, with the machine
+loaded by other builds, left one more survivor, ``beat_held`` stuck at 0
+in ``beat_held && abort`` of the residual packer, whose equivalence proof
+it did not finish; the run above proved that mutant equivalent.
+
+5.2 Mutants of the ECO's logic
+------------------------------
+
+None of the 50 mutants that the sign-off draws falls in the logic that
+ECO 1 adds. The 14 mutants below were therefore written by hand into a
+copy of the patched RTL, each switched on by a plusarg, and run with
+``segment_errors``, ``reset_alone``, ``axil`` and ``random_flow`` (seed 1).
+The RTL keeps the word count and a step of -2 to +1 in the decoder and
+the control unit, and the register bank adds them when ``ERROR_WORD`` is
+read.
+
+==  =====================================================  ==============================
+#   Mutant                                                 Caught by
+==  =====================================================  ==============================
+1   Window of two words from ``fill >= 64``, not > 64      segment_errors, reset_alone
+2   Buffered word ignored with more than 64 bits left      segment_errors, reset_alone
+3   Buffered word ignored with 1 to 64 bits left           segment_errors, by a repeat of
+                                                           err_padded with random timing
+4   Step 0 instead of +1 with an empty window and buffer   all four runs
+5   Window step taken for LENGTH too                       segment_errors
+6   Step 0 for every cause                                 all four runs
+7   Position loaded in every drain cycle                   segment_errors, reset_alone
+8   Position not cleared at the start                      all four runs
+9   Step added without its sign                            segment_errors, reset_alone
+10  Read returns the word count without the step           all four runs
+11  Register bank step not cleared by ``reg_rst_n``        reset_alone
+12  Control unit step never loaded                         all four runs
+13  Register bank loaded at the end of pass 2 too          reset_alone
+14  Register bank step never loaded                        all four runs
+==  =====================================================  ==============================
+
+Mutant 3 survived these four runs until the repeats with random stream
+timing were added to ``segment_errors``: it shows only when a word is taken
+in the cycle in which the decoder stops with 1 to 64 bits in its window.
+
+On the RTL before the step was split off (the decoder then summed the
+position itself), a campaign of 18 such mutants left three that the top
+bench cannot catch: the control unit copying the position at the end of
+pass 2 too, not clearing its copy on a core reset, or copying it in every
+cycle of pass 1. They change only the control unit's copy at times when
+the register bank does not read it: the register bank loads ``ERROR_WORD``
+only at the end of a pass 1, which the control unit always precedes with a
+fresh copy, and a new pass 1 is taken only after that load. The last two
+are answered by the control unit bench, which reads the copy itself and
+caught both; the first changes nothing even inside, since from the end of
+a pass 1 to the next start the decoder holds the position that the control
+unit copied, and a core reset clears both. Those checks were not repeated
+with mutants on the current RTL, on which the control unit bench passes.
+
+5.3 Known misses of release 1.1
+-------------------------------
+
+* The largest W, 2^32 - 1, is not simulated. That every bit read then
+  gives 0 comes from the reference model's self-check and from reading the
+  RTL's 32-bit sum.
+* A pass 1 that ends with an error within 4 ``reg_clk`` cycles of a
+  ``reg_rst_n`` release is not run. ``reset_min`` places resets there,
+  but with first_sample, whose ``ERROR_WORD`` is 0 either way.
+* The read at the loading edge is placed by its timing in one flow of
+  the bench, with the edge found from ``irq``; a read taken at that edge
+  with random delays is not tried.
--- a/tb/hsd_tb.sv
+++ b/tb/hsd_tb.sv
@@ -29,6 +29,8 @@
     localparam logic [7:0] REG_ENTROPY       = 8'h28;
     localparam logic [7:0] REG_SEGMENT_WORDS = 8'h2C;
     localparam logic [7:0] REG_WORDS_READ    = 8'h30;
+    localparam logic [7:0] REG_ERROR_WORD    = 8'h34;
+    localparam logic [7:0] REG_UNMAPPED      = 8'h38;
 
     localparam logic [31:0] ID_VALUE         = 32'h4853_4401;
 
@@ -54,6 +56,7 @@
     localparam int COUNT_CAUSE      = 9;
     localparam int COUNT_WORDS_READ = 10;
     localparam int COUNT_SAMPLES    = 11;
+    localparam int COUNT_ERROR_WORD = 12;
 
     localparam int DEPTH            = 16384;
 
@@ -452,8 +455,8 @@
         check(file_exists(file), $sformatf("cannot read %s", file));
         for (int i = 0; i < 16; i++) counts[i] = '1;
         $readmemh(file, counts);
-        check(counts[COUNT_SAMPLES] !== '1 && counts[12] === '1,
-              $sformatf("%s does not hold 12 values", file));
+        check(counts[COUNT_ERROR_WORD] !== '1 && counts[13] === '1,
+              $sformatf("%s does not hold 13 values", file));
     endtask
 
     task automatic load_writes(input string file);
@@ -658,6 +661,7 @@
             fail($sformatf("%s: STATUS 0x%08h at the end of pass 1, expected 0x%08h", case_name,
                            status, expected));
         expect_reg(REG_WORDS_READ, counts[COUNT_WORDS_READ], {case_name, " WORDS_READ"});
+        expect_reg(REG_ERROR_WORD, counts[COUNT_ERROR_WORD], {case_name, " ERROR_WORD"});
         if (clear) clear_flags(STATUS_DONE | STATUS_ERROR);
         stop_streams();
     endtask
@@ -813,17 +817,132 @@
     // ------------------------------------------------------------------------
 
     task automatic test_segment_errors();
-        string names [5];
-        names = '{"err_truncated", "err_length", "err_padded", "err_overlong", "err_corrupt"};
+        string       names [16];
+        logic [31:0] position;
+        names = '{"err_truncated", "err_length", "err_padded", "err_overlong", "err_corrupt",
+                  "err_length_first", "err_length_last", "err_underrun_first",
+                  "err_underrun_end", "err_codeword_first", "err_codeword_last",
+                  "err_boundary", "err_rescale", "err_pending_step", "err_rescale_beyond",
+                  "err_rescale_length"};
         foreach (names[i]) begin
             load_case(names[i]);
             check(counts[COUNT_ERROR] != 0, $sformatf("%s is not an error case", names[i]));
             program_case();
             run_pass1();
-            $display("case %-14s ended with cause %0d after %0d residual beats", names[i],
-                     counts[COUNT_CAUSE], u_resid_out.received);
+            $display("case %-18s ended with cause %0d at ERROR_WORD %0d of %0d words after %0d residual beats",
+                     names[i], counts[COUNT_CAUSE], counts[COUNT_ERROR_WORD],
+                     case_value(REG_SEGMENT_WORDS), u_resid_out.received);
+
+            // ERROR_WORD is kept through a write, a refused start and pass 2
+            if (i == 0) begin
+                position = counts[COUNT_ERROR_WORD];
+                reg_write(REG_ERROR_WORD, ~position);
+                expect_reg(REG_ERROR_WORD, position, "ERROR_WORD after a write to it");
+                refused_start(32'h3, "both start bits after an error pass");
+                run_pass2();
+                expect_reg(REG_ERROR_WORD, position, "ERROR_WORD after pass 2");
+                $display("case %-18s ERROR_WORD kept through a write, a refused start and pass 2",
+                         names[i]);
+            end
             run_case("lossless", 0);
         end
+
+        // Again with segment words offered in few cycles and random ready,
+        // so that the window often runs low and words arrive while the
+        // decoder stops: the position must not depend on that timing
+        u_axil.set_delay(20, stream_seed());
+        foreach (names[i]) begin
+            valid_percent = (i % 4 == 0) ? 3 : random_range(5, 40);
+            ready_percent = random_range(30, 100);
+            load_case(names[i]);
+            program_case();
+            run_pass1();
+        end
+        $display("16 error cases passed again with segment words in 3 to 40%% of the cycles");
+
+        // The cases that stop before the last word, 16 times each with other
+        // stream timings, so that a word is also taken in the cycle in which
+        // the decoder stops and the position must leave it out
+        foreach (names[i]) begin
+            if (names[i] != "err_padded" && names[i] != "err_codeword_first" &&
+                names[i] != "err_boundary") continue;
+            load_case(names[i]);
+            program_case();
+            for (int k = 0; k < 16; k++) begin
+                valid_percent = random_range(10, 60);
+                ready_percent = random_range(30, 100);
+                run_pass1();
+            end
+        end
+        $display("err_padded, err_codeword_first and err_boundary passed 16 times each with random stream timing");
+        valid_percent = 100;
+        ready_percent = 100;
+        u_axil.set_delay(0, 1);
+        test_load_cycle_read();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // ERROR_WORD read at the edge that loads it
+    // ------------------------------------------------------------------------
+
+    // The register bank loads ERROR_WORD and sets STATUS.DONE at one reg_clk
+    // edge, and irq rises at that edge when only DONE is enabled. The edge is
+    // found from irq, sampled on the falling edge of reg_clk.
+    longint irq_rise   = 0;
+    logic   irq_before = 1'b0;
+
+    always @(negedge reg_clk) begin
+        if (irq && !irq_before) irq_rise = u_axil.cycle;
+        irq_before = irq;
+    end
+
+    // ERROR_WORD is read back to back while pass 1 ends, one read every two
+    // reg_clk cycles, from four starting offsets. A read taken at the loading
+    // edge must return the value before the pass, and one taken after it the
+    // new value.
+    task automatic test_load_cycle_read();
+        string       names [2];
+        logic [31:0] previous;
+        logic [31:0] value;
+        int          met;
+        int          reads;
+        names = '{"err_truncated", "err_padded"};
+        met = 0;
+        reads = 0;
+        for (int offset = 0; offset < 4; offset++) begin
+            load_case(names[offset % 2]);
+            program_case();
+            reg_read(REG_ERROR_WORD, previous);
+            check(previous !== counts[COUNT_ERROR_WORD],
+                  $sformatf("%s: ERROR_WORD already holds %0d before the pass", case_name, previous));
+            reg_write(REG_IRQ_ENABLE, 32'h1);
+            arm_pass1();
+            start_pass(1);
+            wait_reg_cycles(offset);
+            irq_rise = 0;
+            forever begin
+                reg_read(REG_ERROR_WORD, value);
+                reads++;
+                if (irq_rise == 0 || u_axil.ar_cycle <= irq_rise) begin
+                    if (value !== previous)
+                        fail($sformatf("%s: ERROR_WORD read at edge %0d, loaded at edge %0d, returns %0d, expected the value %0d before the pass",
+                                       case_name, u_axil.ar_cycle, irq_rise, value, previous));
+                    if (u_axil.ar_cycle == irq_rise) met++;
+                end else begin
+                    if (value !== counts[COUNT_ERROR_WORD])
+                        fail($sformatf("%s: ERROR_WORD read at edge %0d, after the load at edge %0d, returns %0d, expected %0d",
+                                       case_name, u_axil.ar_cycle, irq_rise, value,
+                                       counts[COUNT_ERROR_WORD]));
+                    break;
+                end
+                if (reads > 20_000) fail($sformatf("%s: irq never rose at the end of pass 1", case_name));
+            end
+            finish_pass1();
+            reg_write(REG_IRQ_ENABLE, 32'h0);
+        end
+        check(met > 0, "no ERROR_WORD read was taken at the edge that loads it");
+        $display("ERROR_WORD read at the loading edge in %0d of 4 passes: the value before the pass",
+                 met);
     endtask
 
     // ------------------------------------------------------------------------
@@ -882,6 +1001,7 @@
         for (int i = 0; i < RW_COUNT; i++)
             expect_reg(RW_ADDRESS[i], RW_RESET[i], {what, ", read-write register"});
         expect_reg(REG_WORDS_READ, 32'h0, {what, ", WORDS_READ"});
+        expect_reg(REG_ERROR_WORD, 32'h0, {what, ", ERROR_WORD"});
     endtask
 
     // Sampled in the low half of the reg_clk cycle after the write response
@@ -903,8 +1023,10 @@
         logic [31:0] previous;
         logic [31:0] status;
         logic [31:0] words;
+        logic [31:0] position;
         read_status(previous);
         reg_read(REG_WORDS_READ, words);
+        reg_read(REG_ERROR_WORD, position);
         reg_write(REG_CONTROL, command);
         wait_reg_cycles(12);
         read_status(status);
@@ -912,6 +1034,7 @@
             (status & STATUS_PASS) !== (previous & STATUS_PASS))
             fail($sformatf("%s: STATUS 0x%08h after a start that must be refused", what, status));
         expect_reg(REG_WORDS_READ, words, {what, ", WORDS_READ after the refused start"});
+        expect_reg(REG_ERROR_WORD, position, {what, ", ERROR_WORD after the refused start"});
         clear_flags(STATUS_REFUSED);
     endtask
 
@@ -950,17 +1073,18 @@
         for (int low = 1; low < 4; low++)
             expect_reg(REG_ID | low, ID_VALUE, "ID with address bits 1:0 set");
         expect_reg(REG_WEIGHT | 8'h2, 32'h0000_0695, "WEIGHT with address bit 1 set");
-        for (int address = 'h34; address < 'h100; address += 4)
+        for (int address = REG_UNMAPPED; address < 'h100; address += 4)
             expect_reg(address, 32'h0, "unmapped address");
-        for (int address = 'h34; address < 'h100; address += 4)
+        for (int address = REG_UNMAPPED; address < 'h100; address += 4)
             reg_write(address, 32'hFFFF_FFFF);
         reg_write(REG_ID, 32'hFFFF_FFFF);
         reg_write(REG_CONFIG, 32'hFFFF_FFFF);
         reg_write(REG_WORDS_READ, 32'hFFFF_FFFF);
+        reg_write(REG_ERROR_WORD, 32'hFFFF_FFFF);
         reg_write(REG_STATUS, 32'hFFFF_FFFF);
         reg_write(REG_CONTROL, 32'hFFFF_FFFC);
         check_reset_values("after writes to read-only and unmapped addresses");
-        for (int address = 'h34; address < 'h100; address += 4)
+        for (int address = REG_UNMAPPED; address < 'h100; address += 4)
             expect_reg(address, 32'h0, "unmapped address after a write");
 
         // Read-write fields and byte strobes
@@ -1089,6 +1213,7 @@
         finish_pass2(0);
         expect_irq(1'b1, "DONE set and enabled");
         expect_reg(REG_WORDS_READ, counts[COUNT_WORDS_READ], "WORDS_READ after pass 2");
+        expect_reg(REG_ERROR_WORD, counts[COUNT_ERROR_WORD], "ERROR_WORD after pass 2");
         reg_write(REG_STATUS, STATUS_DONE);
         expect_irq(1'b0, "DONE cleared");
 
@@ -1253,6 +1378,13 @@
 
     task automatic test_reset_alone();
         logic [31:0] status;
+        logic [31:0] position;
+
+        // An error pass first, so that ERROR_WORD is not at its reset value
+        load_case("err_codeword_last");
+        program_case();
+        run_pass1();
+        position = counts[COUNT_ERROR_WORD];
 
         load_case("lossless");
         program_case();
@@ -1284,6 +1416,7 @@
         code_hold = 1'b0;
         wait_reg_cycles(24);
         expect_quiet("after rst_n during pass 1");
+        expect_reg(REG_ERROR_WORD, position, "ERROR_WORD after pass 1 abandoned by rst_n");
         irq_quiet = 0;
         u_resid_out.start(count_of(COUNT_RESID_OUT), 100, stream_seed());
         start_pass(1);
@@ -1373,6 +1506,87 @@
         program_case();
         run_pass1();
         $display("each reset alone with no pass running: no event, next passes correct");
+        test_reset_error_word();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // ERROR_WORD through each reset alone
+    // ------------------------------------------------------------------------
+
+    task automatic release_reg_reset(input string what);
+        irq_quiet = 1;
+        assert_reg_reset();
+        repeat (20) @(negedge clk);
+        release_reg_reset_with_access(REG_QUANT, case_value(REG_QUANT));
+        expect_reg(REG_ERROR_WORD, 32'h0, {what, ", ERROR_WORD after reg_rst_n"});
+    endtask
+
+    task automatic test_reset_error_word();
+        logic [31:0] position;
+        logic [31:0] words;
+        reg_write(REG_IRQ_ENABLE, 32'h0);
+        irq_quiet = 1;
+
+        // rst_n alone abandons a pass 1 that holds an error position in its
+        // drain, and neither the reset nor the next pass 2 changes ERROR_WORD
+        load_case("err_truncated");
+        program_case();
+        run_pass1();
+        position = counts[COUNT_ERROR_WORD];
+        words = counts[COUNT_WORDS_READ];
+        load_case("err_padded");
+        program_case();
+        arm_pass1();
+        start_pass(1);
+        while (u_code.taken < 8) @(negedge clk);
+        code_hold = 1'b1;
+        repeat (16) @(negedge clk);
+        assert_core_reset();
+        expect_core_reset_status("rst_n during the drain of pass 1");
+        expect_reg(REG_ERROR_WORD, position, "ERROR_WORD while rst_n is asserted");
+        repeat (16) @(negedge clk);
+        rst_n = 1'b1;
+        code_hold = 1'b0;
+        wait_reg_cycles(24);
+        expect_quiet("after rst_n during the drain of pass 1");
+        expect_reg(REG_ERROR_WORD, position, "ERROR_WORD after pass 1 abandoned in its drain");
+        expect_reg(REG_WORDS_READ, words, "WORDS_READ after pass 1 abandoned in its drain");
+        run_pass2();
+        expect_reg(REG_ERROR_WORD, position, "ERROR_WORD after pass 2 that follows rst_n");
+        run_pass1();
+        $display("rst_n alone in the drain of pass 1: ERROR_WORD kept, then loaded by the next pass 1");
+
+        // reg_rst_n alone with no pass running clears ERROR_WORD
+        check(counts[COUNT_ERROR_WORD] != 0, "err_padded must leave ERROR_WORD above 0");
+        release_reg_reset("no pass running");
+        program_case();
+
+        // reg_rst_n alone during pass 1: cleared, then loaded when the pass ends
+        load_case("err_corrupt");
+        program_case();
+        run_pass1();
+        load_case("err_overlong");
+        program_case();
+        arm_pass1();
+        start_pass(1);
+        wait_beats(1, count_of(COUNT_RESID_OUT) / 3);
+        release_reg_reset("during pass 1");
+        finish_pass1();
+        $display("reg_rst_n alone during pass 1: ERROR_WORD cleared, then loaded at the end of the pass");
+
+        // reg_rst_n alone during pass 2 after an error pass: cleared, and not
+        // loaded when pass 2 ends
+        program_case();
+        arm_pass2();
+        start_pass(2);
+        wait_beats(2, count_of(COUNT_SAMPLE_OUT) / 3);
+        release_reg_reset("during pass 2");
+        pass_known = 0;
+        finish_pass2();
+        pass_known = 1;
+        expect_reg(REG_ERROR_WORD, 32'h0, "ERROR_WORD after pass 2 that ran through reg_rst_n");
+        program_case();
+        $display("reg_rst_n alone during pass 2: ERROR_WORD cleared and not loaded by pass 2");
     endtask
 
     // ------------------------------------------------------------------------
--- a/tests/unit/control/hsd_entropy_decoder_stub.sv
+++ b/tests/unit/control/hsd_entropy_decoder_stub.sv
@@ -4,6 +4,9 @@
 
 // The pass lasts cfg_segment_words[15:0] cycles. Bit 31 asks for an error
 // with the cause in bits 30:29, and words_read is cfg_segment_words + 1.
+// After an error error_word is cfg_segment_words + 3 and error_step is -1,
+// so that ERROR_WORD reads cfg_segment_words + 2; both are 0 without an
+// error and are cleared at the start, as the decoder's are.
 module hsd_entropy_decoder (
     input  wire        clk,
     input  wire        rst_n,
@@ -21,6 +24,8 @@
     output reg         error,
     output reg  [1:0]  error_cause,
     output reg  [31:0] words_read,
+    output reg  [31:0] error_word,
+    output reg  [1:0]  error_step,
     input  wire [63:0] s_code_tdata,
     input  wire        s_code_tvalid,
     output wire        s_code_tready,
@@ -58,6 +63,8 @@
             error <= 1'b0;
             error_cause <= 2'd0;
             words_read <= 32'd0;
+            error_word <= 32'd0;
+            error_step <= 2'd0;
             remaining <= 16'd0;
         end else begin
             done <= 1'b0;
@@ -66,6 +73,8 @@
                 starts <= starts + 1;
                 config_at_start <= config_now;
                 busy <= 1'b1;
+                error_word <= 32'd0;
+                error_step <= 2'd0;
                 remaining <= cfg_segment_words[15:0];
             end else if (busy) begin
                 if (config_now != config_at_start) begin
@@ -78,6 +87,8 @@
                     error <= cfg_segment_words[31];
                     error_cause <= cfg_segment_words[30:29];
                     words_read <= cfg_segment_words + 32'd1;
+                    error_word <= cfg_segment_words[31] ? cfg_segment_words + 32'd3 : 32'd0;
+                    error_step <= cfg_segment_words[31] ? 2'b11 : 2'b00;
                 end else begin
                     remaining <= remaining - 16'd1;
                 end
--- a/tests/unit/control/tb_control.sv
+++ b/tests/unit/control/tb_control.sv
@@ -44,6 +44,7 @@
     localparam [7:0] ENTROPY       = 8'h28;
     localparam [7:0] SEGMENT_WORDS = 8'h2C;
     localparam [7:0] WORDS_READ    = 8'h30;
+    localparam [7:0] ERROR_WORD    = 8'h34;
 
     localparam int BUSY        = 0;
     localparam int PASS        = 1;
@@ -554,7 +555,8 @@
         expect_register(ENTROPY, 32'h0000_6110);
         expect_register(SEGMENT_WORDS, 32'd0);
         expect_register(WORDS_READ, 32'd0);
-        expect_register(8'h34, 32'd0);
+        expect_register(ERROR_WORD, 32'd0);
+        expect_register(8'h38, 32'd0);
         expect_register(8'h80, 32'd0);
         expect_register(8'hFC, 32'd0);
         expect_register(8'h01, 32'h4853_4401);
@@ -595,12 +597,14 @@
         write_register(ID, 32'd0);
         write_register(CONFIG, 32'd0);
         write_register(WORDS_READ, 32'hFFFF_FFFF);
-        write_register(8'h34, 32'hFFFF_FFFF);
+        write_register(ERROR_WORD, 32'hFFFF_FFFF);
+        write_register(8'h38, 32'hFFFF_FFFF);
         write_register(8'hFC, 32'hFFFF_FFFF);
         expect_register(ID, 32'h4853_4401);
         expect_register(CONFIG, LANES);
         expect_register(WORDS_READ, 32'd0);
-        expect_register(8'h34, 32'd0);
+        expect_register(ERROR_WORD, 32'd0);
+        expect_register(8'h38, 32'd0);
         expect_register(8'hFC, 32'd0);
         write_register(8'h17, 32'd77);
         expect_register(IMAGE_X, 32'd77);
@@ -824,6 +828,7 @@
         check(dut.u_decoder.config_changes == 0, "configuration held during the pass");
         check(config_tears == 0, "configuration copied whole");
         expect_register(WORDS_READ, 32'd61);
+        expect_register(ERROR_WORD, 32'd0);
 
         // irq falls with the flag, in the cycle after the write
         fork
@@ -862,12 +867,31 @@
         check(status[13:12] == 2'd2, $sformatf("CAUSE %0d", status[13:12]));
         check(irq, "irq on ERROR");
         expect_register(WORDS_READ, 32'hC000_0029);
+        expect_register(ERROR_WORD, 32'hC000_002A);
         write_register(STATUS, 32'h0000_0100);
         check(irq, "irq stays while ERROR is set");
         write_register(STATUS, 32'h0000_0200);
         check(!irq, "irq low after ERROR cleared");
         read_status(status);
         check(status[13:12] == 2'd2, "CAUSE kept after the flags are cleared");
+
+        // The control unit's copy of the error position changes only at the
+        // end of pass 1, and the core's sampled reset level clears it
+        check(dut.u_control.error_word == 32'hC000_002B && dut.u_control.error_step == 2'b11,
+              "error position copied at the pass end");
+        program_config(config_a(32'd300));
+        write_register(CONTROL, 32'd1);
+        repeat (40) @(posedge reg_clk);
+        check(dut.u_control.error_word == 32'hC000_002B && dut.u_control.error_step == 2'b11,
+              "error position of the last pass kept while the next one runs");
+        #1.9;
+        rst_n = 1'b0;
+        #(CORE_RESET);
+        rst_n = 1'b1;
+        repeat (40) @(posedge reg_clk);
+        check(dut.u_control.error_word == 32'd0 && dut.u_control.error_step == 2'd0,
+              "error position cleared by the core reset");
+        expect_register(ERROR_WORD, 32'hC000_002A);
         end_test();
     endtask
 
--- /dev/null
+++ b/tests/unit/entropy/make_positions.py
@@ -0,0 +1,118 @@
+#!/usr/bin/env python3
+# ============================================================================
+# make_positions.py   Error position sweep for the decoder testbench
+# ============================================================================
+"""Faulty segments that stop pass 1 at many places, for run.sh.
+
+Each segment is written as a case folder, with the cause, WORDS_READ and the
+error position (ERROR_WORD) that the model gives. The faults are every
+single bit flip of small segments, each number of missing words, each
+placement of tlast, and zero words added at either end. run.sh with several
+source and sink rates then shows whether the decoder stops at the model's
+position whatever the stream timing.
+
+Usage: make_positions.py DIR [--flips N]   (N flips a segment, default all)
+"""
+
+import argparse
+import os
+import random
+import sys
+
+HERE = os.path.dirname(os.path.abspath(__file__))
+ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
+sys.path.insert(0, os.path.join(ROOT, "model"))
+sys.path.insert(0, HERE)
+
+from hsd_model import CAUSE_NAMES, Config, decode, entropy_encode
+import streams
+from make_stress import residuals
+
+
+def write_beats_case(folder, cfg, beats, segment_words):
+    decoded = decode(cfg, beats, segment_words)
+    os.makedirs(folder, exist_ok=True)
+    streams.write_registers(os.path.join(folder, "cfg.hex"),
+                            streams.register_writes(cfg, segment_words))
+    streams.write_beats(os.path.join(folder, "code.hex"), beats, 16)
+    resid_out = streams.resid_out_stream(decoded.residuals, not decoded.error)
+    streams.write_beats(os.path.join(folder, "resid_out.hex"), resid_out, 8)
+    counts = [len(beats), len(resid_out)] + [0] * 6
+    counts += [int(decoded.error), decoded.cause, decoded.words_read, cfg.samples,
+               decoded.error_word]
+    streams.write_values(os.path.join(folder, "counts.hex"), counts, 8)
+    return decoded
+
+
+def tally(summary, decoded, segment_words):
+    key = CAUSE_NAMES[decoded.cause] if decoded.error else "none"
+    first = decoded.error_word == 1
+    last = decoded.error_word in (segment_words, segment_words + 1)
+    entry = summary.setdefault(key, [0, 0, 0])
+    entry[0] += 1
+    entry[1] += first
+    entry[2] += last
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("out")
+    parser.add_argument("--flips", type=int, default=0)
+    args = parser.parse_args()
+    rng = random.Random(11)
+    summary = {}
+    made = 0
+    for name, cfg, rate, spread in (
+            ("tiny", Config(3, 2, 2, gamma0=1, gammastar=4), 0.3, 6),
+            ("rescale", Config(9, 4, 2, gamma0=1, gammastar=4), 0.2, 30),
+            ("long", Config(12, 3, 2, umax=32, gamma0=2, gammastar=5), 0.3, 60),
+            ("umax8", Config(10, 3, 2, umax=8, gamma0=2, gammastar=6), 0.3, 20)):
+        delta = residuals(cfg, rng, rate, spread)
+        encoded = entropy_encode(cfg, delta, 0)
+        words = encoded.words
+        count = len(words)
+        variants = []
+
+        # Every single bit flip, or a drawn share of them
+        positions = list(range(64 * count))
+        if args.flips:
+            positions = sorted(rng.sample(positions, min(args.flips, len(positions))))
+        for position in positions:
+            flipped = list(words)
+            flipped[position // 64] ^= 1 << (63 - position % 64)
+            variants.append(("flip%04d" % position, streams.code_stream(flipped), count))
+
+        # Words missing at the start of the segment (sent last)
+        for missing in range(1, count):
+            variants.append(("cut%02d" % missing, streams.code_stream(words[missing:]),
+                             count - missing))
+
+        # tlast on each beat, or on none, with all words sent
+        beats = streams.code_stream(words)
+        for last in range(count):
+            moved = [(int(k == last), word) for k, (_, word) in enumerate(beats)]
+            if last != count - 1:
+                variants.append(("tlast%02d" % last, moved[:last + 1], count))
+        variants.append(("notlast", [(0, word) for _, word in beats], count))
+
+        # Zero words before word 0 and after the last word
+        for extra in (1, 2):
+            variants.append(("pre%d" % extra, streams.code_stream([0] * extra + words),
+                             count + extra))
+            variants.append(("post%d" % extra, streams.code_stream(words + [0] * extra),
+                             count + extra))
+
+        for label, case_beats, segment_words in variants:
+            folder = os.path.join(args.out, "%s_%s" % (name, label))
+            decoded = write_beats_case(folder, cfg, case_beats, segment_words)
+            tally(summary, decoded, segment_words)
+            made += 1
+        print("%-8s %d words, %d faulty segments" % (name, count, len(variants)))
+
+    print("%d segments" % made)
+    for cause, (total, first, last) in sorted(summary.items()):
+        print("  %-9s %5d, at word 1 %4d, at W or W+1 %4d" % (cause, total, first, last))
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/unit/entropy/make_stress.py
+++ b/tests/unit/entropy/make_stress.py
@@ -37,7 +37,8 @@
     resid_out = streams.resid_out_stream(decoded.residuals, not decoded.error)
     streams.write_beats(os.path.join(folder, "resid_out.hex"), resid_out, 8)
     counts = [len(beats), len(resid_out)] + [0] * 6
-    counts += [int(decoded.error), decoded.cause, decoded.words_read, cfg.samples]
+    counts += [int(decoded.error), decoded.cause, decoded.words_read, cfg.samples,
+               decoded.error_word]
     streams.write_values(os.path.join(folder, "counts.hex"), counts, 8)
     return decoded
 
--- a/tests/unit/entropy/tb_entropy_decoder.sv
+++ b/tests/unit/entropy/tb_entropy_decoder.sv
@@ -16,6 +16,7 @@
     reg  [64:0] code      [0:DEPTH-1];
     reg  [32:0] expected  [0:DEPTH-1];
     reg  [31:0] counts    [0:15];
+    reg  [32:0] positions [0:15];
 
     reg  [9:0]  nx;
     reg  [15:0] ny;
@@ -43,6 +44,12 @@
     wire        error;
     wire [1:0]  error_cause;
     wire [31:0] words_read;
+    wire [31:0] error_word;
+    wire [1:0]  error_step;
+    wire [31:0] error_position;
+
+    // The register bank sums the word count and its step into ERROR_WORD
+    assign error_position = error_word + {{30{error_step[1]}}, error_step};
     reg  [63:0] s_code_tdata;
     reg         s_code_tvalid;
     wire        s_code_tready;
@@ -71,6 +78,8 @@
         .error             (error),
         .error_cause       (error_cause),
         .words_read        (words_read),
+        .error_word        (error_word),
+        .error_step        (error_step),
         .s_code_tdata      (s_code_tdata),
         .s_code_tvalid     (s_code_tvalid),
         .s_code_tready     (s_code_tready),
@@ -195,10 +204,15 @@
             registers[n] = 40'd0;
             counts[n]    = 32'd0;
         end
+        // The error position is line 13 of counts.hex; bit 32 marks it missing
+        for (n = 0; n < 16; n = n + 1) begin
+            positions[n] = {1'b1, 32'd0};
+        end
         $readmemh({folder, "/cfg.hex"}, registers);
         $readmemh({folder, "/code.hex"}, code);
         $readmemh({folder, "/resid_out.hex"}, expected);
         $readmemh({folder, "/counts.hex"}, counts);
+        $readmemh({folder, "/counts.hex"}, positions);
 
         for (n = 0; n < 16; n = n + 1) begin
             case (registers[n][39:32])
@@ -262,6 +276,14 @@
                 $display("words read %0d, expected %0d", words_read, counts[10]);
                 failures = failures + 1;
             end
+            // Error position, 0 after a pass without error
+            if (positions[12][32]) begin
+                $display("counts.hex holds no error position (line 13)");
+                failures = failures + 1;
+            end else if (error_position !== positions[12][31:0]) begin
+                $display("error word %0d, expected %0d", error_position, positions[12][31:0]);
+                failures = failures + 1;
+            end
             if (received > 1) begin
                 $display("cycles %0d beats %0d residuals %0d ratio %0.1f",
                          last_beat - first_beat + 1, received, samples,
