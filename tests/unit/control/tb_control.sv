// ============================================================================
// tb_control.sv   Register bank, pass control and reset testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_control #(
    parameter LANES = 3
);

    // ------------------------------------------------------------------------
    // Clocks and timing
    // ------------------------------------------------------------------------

    localparam real CLK_HALF     = 4.255;
    localparam real CLK_PERIOD   = 8.51;
    localparam real REG_PERIOD   = 17.02;
    // Minimum reset lengths, shortened by +core_reset=N and +register_reset=N
    real CORE_RESET;
    real REG_RESET;

    initial begin
        int cycles;
        CORE_RESET = 16 * CLK_PERIOD;
        REG_RESET = 8 * REG_PERIOD;
        if ($value$plusargs("core_reset=%d", cycles)) begin
            CORE_RESET = cycles * CLK_PERIOD;
        end
        if ($value$plusargs("register_reset=%d", cycles)) begin
            REG_RESET = cycles * REG_PERIOD;
        end
    end

    localparam [7:0] ID            = 8'h00;
    localparam [7:0] CONFIG        = 8'h04;
    localparam [7:0] CONTROL       = 8'h08;
    localparam [7:0] STATUS        = 8'h0C;
    localparam [7:0] IRQ_ENABLE    = 8'h10;
    localparam [7:0] IMAGE_X       = 8'h14;
    localparam [7:0] IMAGE_Y       = 8'h18;
    localparam [7:0] IMAGE_Z       = 8'h1C;
    localparam [7:0] QUANT         = 8'h20;
    localparam [7:0] WEIGHT        = 8'h24;
    localparam [7:0] ENTROPY       = 8'h28;
    localparam [7:0] SEGMENT_WORDS = 8'h2C;
    localparam [7:0] WORDS_READ    = 8'h30;
    localparam [7:0] ERROR_WORD    = 8'h34;

    // ID read in release 4.1 (interface specification, section 4)
    localparam [31:0] ID_VALUE     = 32'h4853_4406;

    localparam int BUSY        = 0;
    localparam int PASS        = 1;
    localparam int CORE_RESET_BIT = 2;
    localparam int DONE        = 8;
    localparam int ERROR       = 9;
    localparam int REFUSED     = 10;

    logic clk;
    logic reg_clk;
    logic rst_n;
    logic reg_rst_n;

    // Both rising edges in one step, as at the pins
    initial begin
        clk = 1'b0;
        reg_clk = 1'b0;
        forever begin
            #(CLK_HALF);
            clk = 1'b1;
            reg_clk = ~reg_clk;
            #(CLK_HALF);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [7:0]  awaddr;
    logic        awvalid;
    wire         awready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    wire         wready;
    wire  [1:0]  bresp;
    wire         bvalid;
    logic        bready;
    logic [7:0]  araddr;
    logic        arvalid;
    wire         arready;
    wire  [31:0] rdata;
    wire  [1:0]  rresp;
    wire         rvalid;
    logic        rready;
    wire         irq;

    wire         s_code_tready;
    wire  [31:0] m_resid_tdata;
    wire         m_resid_tvalid;
    wire         m_resid_tlast;
    wire         s_resid_tready;
    wire         s_prev_tready;
    wire  [63:0] m_sample_tdata;
    wire         m_sample_tvalid;
    wire         m_sample_tlast;
    wire  [7:0]  scan_out;

    hsd_top #(
        .LANES (LANES)
    ) dut (
        .clk             (clk),
        .reg_clk         (reg_clk),
        .rst_n           (rst_n),
        .reg_rst_n       (reg_rst_n),
        .s_code_tdata    (64'd0),
        .s_code_tvalid   (1'b0),
        .s_code_tready   (s_code_tready),
        .s_code_tlast    (1'b0),
        .m_resid_tdata   (m_resid_tdata),
        .m_resid_tvalid  (m_resid_tvalid),
        .m_resid_tready  (1'b1),
        .m_resid_tlast   (m_resid_tlast),
        .s_resid_tdata   (64'd0),
        .s_resid_tvalid  (1'b0),
        .s_resid_tready  (s_resid_tready),
        .s_resid_tlast   (1'b0),
        .s_prev_tdata    (32'd0),
        .s_prev_tvalid   (1'b0),
        .s_prev_tready   (s_prev_tready),
        .s_prev_tlast    (1'b0),
        .m_sample_tdata  (m_sample_tdata),
        .m_sample_tvalid (m_sample_tvalid),
        .m_sample_tready (1'b1),
        .m_sample_tlast  (m_sample_tlast),
        .s_axil_awaddr   (awaddr),
        .s_axil_awvalid  (awvalid),
        .s_axil_awready  (awready),
        .s_axil_wdata    (wdata),
        .s_axil_wstrb    (wstrb),
        .s_axil_wvalid   (wvalid),
        .s_axil_wready   (wready),
        .s_axil_bresp    (bresp),
        .s_axil_bvalid   (bvalid),
        .s_axil_bready   (bready),
        .s_axil_araddr   (araddr),
        .s_axil_arvalid  (arvalid),
        .s_axil_arready  (arready),
        .s_axil_rdata    (rdata),
        .s_axil_rresp    (rresp),
        .s_axil_rvalid   (rvalid),
        .s_axil_rready   (rready),
        .irq             (irq),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Image configuration
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [9:0]  nx;
        logic [15:0] ny;
        logic [8:0]  nz;
        logic [4:0]  m;
        logic [2:0]  theta;
        logic [3:0]  phi;
        logic [3:0]  psi;
        logic [3:0]  vmin;
        logic [3:0]  vmax;
        logic [3:0]  tinc;
        logic [5:0]  umax;
        logic [3:0]  gamma0;
        logic [3:0]  gammastar;
        logic [31:0] segment;
    } image_config_t;

    // Every field differs from its reset value, so a torn copy shows
    function automatic image_config_t config_a(input logic [31:0] segment);
        image_config_t c;
        c.nx = 10'd300;
        c.ny = 16'h1234;
        c.nz = 9'd200;
        c.m = 5'd7;
        c.theta = 3'd3;
        c.phi = 4'd5;
        c.psi = 4'd6;
        c.vmin = 4'd2;
        c.vmax = 4'd12;
        c.tinc = 4'd9;
        c.umax = 6'd20;
        c.gamma0 = 4'd3;
        c.gammastar = 4'd7;
        c.segment = segment;
        return c;
    endfunction

    function automatic logic [80:0] decoder_vector(input image_config_t c);
        return {c.nx, c.ny, c.nz, c.umax, c.gamma0, c.gammastar, c.segment};
    endfunction

    function automatic logic [62:0] predictor_vector(input image_config_t c);
        return {c.nx, c.ny, c.nz, c.m, c.theta, c.phi, c.psi, c.vmin, c.vmax, c.tinc};
    endfunction

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    string test_name;
    string only;
    int    test_errors;
    int    tests_passed;
    int    tests_failed;

    function automatic void check(input bit condition, input string message);
        if (!condition) begin
            test_errors++;
            if (test_errors <= 10) begin
                $display("  %s: %s (at %0.2f ns)", test_name, message, $realtime);
            end
        end
    endfunction

    function automatic bit selected(input string name);
        return (only == "") || (only == name);
    endfunction

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    logic [80:0] decoder_expected;
    logic [62:0] predictor_expected;
    int          config_tears;
    int          done_rises;
    int          irq_rises;
    int          w1c_meetings;
    int          w1c_lost;
    logic        status_done_before;
    logic        irq_before;
    logic        meeting_before;

    wire [80:0] decoder_inputs = {dut.cfg_nx, dut.cfg_ny, dut.cfg_nz, dut.cfg_umax,
                                  dut.cfg_gamma0, dut.cfg_gammastar, dut.cfg_segment_words};
    wire [62:0] predictor_inputs = {dut.cfg_nx, dut.cfg_ny, dut.cfg_nz, dut.cfg_m,
                                    dut.cfg_theta, dut.cfg_phi, dut.cfg_psi, dut.cfg_vmin,
                                    dut.cfg_vmax, dut.cfg_tinc};

    always @(posedge clk) begin
        if (rst_n && dut.decode_start && decoder_inputs != decoder_expected) begin
            config_tears++;
        end
        if (rst_n && dut.reconstruct_start && predictor_inputs != predictor_expected) begin
            config_tears++;
        end
    end

    // A W1C of DONE in the cycle in which the core raises DONE must leave it set
    always @(posedge reg_clk) begin
        if (meeting_before && !dut.u_regbank.status_done) begin
            w1c_lost++;
        end
        meeting_before = dut.u_regbank.done_event && dut.u_regbank.write_status
                         && dut.u_regbank.write_data[8];
        if (meeting_before) begin
            w1c_meetings++;
        end
        if (dut.u_regbank.status_done && !status_done_before) begin
            done_rises++;
        end
        if (irq && !irq_before) begin
            irq_rises++;
        end
        status_done_before = dut.u_regbank.status_done;
        irq_before = irq;
    end

    // Counts since the test began
    int decode_start_base;
    int reconstruct_start_base;
    int decode_done_base;

    function automatic int decode_starts();
        return dut.u_decoder.starts - decode_start_base;
    endfunction

    function automatic int reconstruct_starts();
        return dut.u_predictor.starts - reconstruct_start_base;
    endfunction

    function automatic int decode_dones();
        return dut.u_decoder.dones - decode_done_base;
    endfunction

    task automatic begin_test(input string name);
        test_name = name;
        test_errors = 0;
        config_tears = 0;
        decode_start_base = dut.u_decoder.starts;
        reconstruct_start_base = dut.u_predictor.starts;
        decode_done_base = dut.u_decoder.dones;
    endtask

    task automatic end_test();
        if (test_errors == 0) begin
            tests_passed++;
            $display("PASS %s", test_name);
        end else begin
            tests_failed++;
            $display("FAIL %s (%0d errors)", test_name, test_errors);
        end
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // One process drives the bus, so that its code is built once
    logic [7:0]  bus_address;
    logic [31:0] bus_data;
    logic [3:0]  bus_strobe;
    int          bus_order;
    bit          bus_read;
    bit          bus_busy;
    bit          bus_ok;
    logic [31:0] bus_result;

    // Order 0 offers AW and W together, 1 sends AW first, 2 sends W first
    task automatic bus_write();
        bit address_done;
        bit data_done;
        int waited;
        address_done = 0;
        data_done = 0;
        @(posedge reg_clk);
        #1;
        if (bus_order != 2) begin
            awaddr = bus_address;
            awvalid = 1'b1;
        end
        if (bus_order != 1) begin
            wdata = bus_data;
            wstrb = bus_strobe;
            wvalid = 1'b1;
        end
        while (!(address_done && data_done)) begin
            @(posedge reg_clk);
            if (awvalid && awready) begin
                address_done = 1;
            end
            if (wvalid && wready) begin
                data_done = 1;
            end
            #1;
            if (address_done) begin
                awvalid = 1'b0;
            end
            if (data_done) begin
                wvalid = 1'b0;
            end
            if (bus_order == 1 && address_done && !data_done) begin
                wdata = bus_data;
                wstrb = bus_strobe;
                wvalid = 1'b1;
            end
            if (bus_order == 2 && data_done && !address_done) begin
                awaddr = bus_address;
                awvalid = 1'b1;
            end
        end

        // A reset can drop the response
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (!(bvalid && bready) && waited < 40);
        bus_ok = (waited < 40) && (bresp == 2'b00);
        #1;
    endtask

    task automatic bus_read_word();
        @(posedge reg_clk);
        #1;
        araddr = bus_address;
        arvalid = 1'b1;
        do begin
            @(posedge reg_clk);
        end while (!arready);
        #1;
        arvalid = 1'b0;
        do begin
            @(posedge reg_clk);
        end while (!(rvalid && rready));
        bus_result = rdata;
        bus_ok = (rresp == 2'b00);
        #1;
    endtask

    initial begin
        bus_busy = 0;
        forever begin
            wait (bus_busy);
            if (bus_read) begin
                bus_read_word();
            end else begin
                bus_write();
            end
            bus_busy = 0;
        end
    end

    task automatic write_ordered(input logic [7:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int order, output bit ok);
        bus_address = address;
        bus_data = data;
        bus_strobe = strobe;
        bus_order = order;
        bus_read = 0;
        bus_busy = 1;
        wait (!bus_busy);
        ok = bus_ok;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        bit ok;
        write_ordered(address, data, 4'hF, 0, ok);
        check(ok, $sformatf("write response for 0x%02h", address));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        bus_address = address;
        bus_read = 1;
        bus_busy = 1;
        wait (!bus_busy);
        data = bus_result;
        check(bus_ok, "read response OKAY");
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] value;
        read_register(address, value);
        check(value == expected,
              $sformatf("0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
    endtask

    task automatic read_status(output logic [31:0] value);
        read_register(STATUS, value);
    endtask

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------

    task automatic idle_bus();
        awaddr = 8'd0;
        awvalid = 1'b0;
        wdata = 32'd0;
        wstrb = 4'h0;
        wvalid = 1'b0;
        bready = 1'b1;
        araddr = 8'd0;
        arvalid = 1'b0;
        rready = 1'b1;
    endtask

    // Both resets at their minimum length
    task automatic reset_both();
        idle_bus();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(CORE_RESET);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (6) @(posedge reg_clk);
        #1;
    endtask

    task automatic program_config(input image_config_t c);
        write_register(IMAGE_X, {22'd0, c.nx});
        write_register(IMAGE_Y, {16'd0, c.ny});
        write_register(IMAGE_Z, {23'd0, c.nz});
        write_register(QUANT, {12'd0, c.psi, c.phi, 1'b0, c.theta, 3'd0, c.m});
        write_register(WEIGHT, {20'd0, c.tinc, c.vmax, c.vmin});
        write_register(ENTROPY, {16'd0, c.gammastar, c.gamma0, 2'd0, c.umax});
        write_register(SEGMENT_WORDS, c.segment);
        decoder_expected = decoder_vector(c);
        predictor_expected = predictor_vector(c);
    endtask

    task automatic wait_status_bit(input int bit_index, input logic value, input int limit,
                                   output bit seen);
        logic [31:0] status;
        int polls;
        polls = 0;
        seen = 0;
        while (!seen && polls < limit) begin
            read_status(status);
            seen = (status[bit_index] == value);
            polls++;
        end
    endtask

    task automatic clear_flags();
        write_register(STATUS, 32'h0000_0700);
    endtask

    // A decode pass with configuration A, waited out
    task automatic run_decode(input logic [31:0] segment);
        bit seen;
        program_config(config_a(segment));
        write_register(CONTROL, 32'd1);
        wait_status_bit(DONE, 1'b1, 400, seen);
        check(seen, "decode pass ended");
        clear_flags();
    endtask

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    task automatic test_reset_values();
        begin_test("reset_values");

        // Outputs fall with the reset pins, before any clock edge
        @(posedge reg_clk);
        #3.0;
        awvalid = 1'b1;
        wvalid = 1'b1;
        arvalid = 1'b1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #0.1;
        check({awready, wready, arready, bvalid, rvalid, irq} === 6'd0,
              "AXI4-Lite ready, valid and irq low as the reset is asserted");
        check({s_code_tready, m_resid_tvalid, s_resid_tready, s_prev_tready, m_sample_tvalid}
              === 5'd0, "stream ready and valid low as the reset is asserted");
        reset_both();
        check(!$isunknown({awready, wready, arready, bvalid, rvalid, rdata, bresp, rresp, irq,
                           scan_out}), "no unknown register port after reset");
        check(irq == 1'b0, "irq low after reset");
        expect_register(ID, ID_VALUE);
        expect_register(CONFIG, LANES);
        expect_register(CONTROL, 32'd0);
        expect_register(STATUS, 32'd0);
        expect_register(IRQ_ENABLE, 32'd0);
        expect_register(IMAGE_X, 32'd1);
        expect_register(IMAGE_Y, 32'd1);
        expect_register(IMAGE_Z, 32'd1);
        expect_register(QUANT, 32'd0);
        expect_register(WEIGHT, 32'h0000_0695);
        expect_register(ENTROPY, 32'h0000_6110);
        expect_register(SEGMENT_WORDS, 32'd0);
        expect_register(WORDS_READ, 32'd0);
        expect_register(ERROR_WORD, 32'd0);
        expect_register(8'h3C, 32'd0);
        expect_register(8'h80, 32'd0);
        expect_register(8'hFC, 32'd0);
        expect_register(8'h01, ID_VALUE);
        expect_register(8'h07, LANES);
        end_test();
    endtask

    task automatic test_register_access();
        bit ok;
        begin_test("register_access");
        reset_both();
        write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
        write_register(IMAGE_X, 32'hFFFF_FFFF);
        write_register(IMAGE_Y, 32'hFFFF_FFFF);
        write_register(IMAGE_Z, 32'hFFFF_FFFF);
        write_register(QUANT, 32'hFFFF_FFFF);
        write_register(WEIGHT, 32'hFFFF_FFFF);
        write_register(ENTROPY, 32'hFFFF_FFFF);
        write_register(SEGMENT_WORDS, 32'hFFFF_FFFF);
        expect_register(IRQ_ENABLE, 32'h0000_0007);
        expect_register(IMAGE_X, 32'h0000_03FF);
        expect_register(IMAGE_Y, 32'h0000_FFFF);
        expect_register(IMAGE_Z, 32'h0000_01FF);
        expect_register(QUANT, 32'h000F_F71F);
        expect_register(WEIGHT, 32'h0000_0FFF);
        expect_register(ENTROPY, 32'h0000_FF3F);
        expect_register(SEGMENT_WORDS, 32'hFFFF_FFFF);

        // Byte strobes
        write_ordered(SEGMENT_WORDS, 32'h1122_3344, 4'b0101, 0, ok);
        expect_register(SEGMENT_WORDS, 32'hFF22_FF44);
        write_ordered(QUANT, 32'h0000_0000, 4'b0010, 0, ok);
        expect_register(QUANT, 32'h000F_001F);
        write_ordered(IRQ_ENABLE, 32'h0000_0000, 4'b1110, 0, ok);
        expect_register(IRQ_ENABLE, 32'h0000_0007);

        // Read-only and unmapped words, and address bits 1 and 0
        write_register(ID, 32'd0);
        write_register(CONFIG, 32'd0);
        write_register(WORDS_READ, 32'hFFFF_FFFF);
        write_register(ERROR_WORD, 32'hFFFF_FFFF);
        write_register(8'h3C, 32'hFFFF_FFFF);
        write_register(8'hFC, 32'hFFFF_FFFF);
        expect_register(ID, ID_VALUE);
        expect_register(CONFIG, LANES);
        expect_register(WORDS_READ, 32'd0);
        expect_register(ERROR_WORD, 32'd0);
        expect_register(8'h3C, 32'd0);
        expect_register(8'hFC, 32'd0);
        write_register(8'h17, 32'd77);
        expect_register(IMAGE_X, 32'd77);
        expect_register(CONTROL, 32'd0);
        check(irq == 1'b0, "no interrupt from register writes");
        end_test();
    endtask

    task automatic test_axi_ordering();
        bit ok;
        int cycles;
        logic [31:0] value;
        begin_test("axi_ordering");
        reset_both();

        // AW first, W three cycles later
        @(posedge reg_clk);
        #1;
        awaddr = IMAGE_Y;
        awvalid = 1'b1;
        do @(posedge reg_clk); while (!awready);
        #1;
        awvalid = 1'b0;
        repeat (3) begin
            @(posedge reg_clk);
            check(!bvalid, "no response before W");
        end
        check(dut.u_regbank.image_y == 16'd1, "no write before W");
        #1;
        wdata = 32'd500;
        wstrb = 4'hF;
        wvalid = 1'b1;
        do @(posedge reg_clk); while (!wready);
        #1;
        wvalid = 1'b0;
        do @(posedge reg_clk); while (!bvalid);
        #1;
        expect_register(IMAGE_Y, 32'd500);

        // W first, AW three cycles later
        @(posedge reg_clk);
        #1;
        wdata = 32'd600;
        wstrb = 4'hF;
        wvalid = 1'b1;
        do @(posedge reg_clk); while (!wready);
        #1;
        wvalid = 1'b0;
        repeat (3) begin
            @(posedge reg_clk);
            check(!bvalid, "no response before AW");
        end
        #1;
        awaddr = IMAGE_Y;
        awvalid = 1'b1;
        do @(posedge reg_clk); while (!awready);
        #1;
        awvalid = 1'b0;
        do @(posedge reg_clk); while (!bvalid);
        #1;
        expect_register(IMAGE_Y, 32'd600);

        write_ordered(IMAGE_Z, 32'd9, 4'hF, 1, ok);
        check(ok, "AW-first ordered write");
        write_ordered(IMAGE_X, 32'd8, 4'hF, 2, ok);
        check(ok, "W-first ordered write");
        expect_register(IMAGE_Z, 32'd9);
        expect_register(IMAGE_X, 32'd8);

        // The next AW and W wait for the B handshake
        bready = 1'b0;
        @(posedge reg_clk);
        #1;
        awaddr = IMAGE_X;
        awvalid = 1'b1;
        wdata = 32'd11;
        wstrb = 4'hF;
        wvalid = 1'b1;
        do @(posedge reg_clk); while (!(awready && wready));
        #1;
        awaddr = IMAGE_Z;
        wdata = 32'd12;
        cycles = 0;
        repeat (6) begin
            @(posedge reg_clk);
            if (awready || wready) begin
                cycles++;
            end
        end
        check(cycles == 0, "AW and W held off while the response waits");
        check(bvalid, "response waits for bready");
        #1;
        bready = 1'b1;
        do @(posedge reg_clk); while (!(awready && wready));
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        repeat (4) @(posedge reg_clk);
        #1;
        expect_register(IMAGE_X, 32'd11);
        expect_register(IMAGE_Z, 32'd12);

        // A new AR waits for the R handshake
        rready = 1'b0;
        @(posedge reg_clk);
        #1;
        araddr = IMAGE_X;
        arvalid = 1'b1;
        do @(posedge reg_clk); while (!arready);
        #1;
        araddr = IMAGE_Z;
        cycles = 0;
        repeat (6) begin
            @(posedge reg_clk);
            if (arready) begin
                cycles++;
            end
        end
        check(cycles == 0, "AR held off while the read data waits");
        check(rvalid && rdata == 32'd11, "first read data held");
        #1;
        rready = 1'b1;
        @(posedge reg_clk);
        do @(posedge reg_clk); while (!arready);
        #1;
        arvalid = 1'b0;
        do @(posedge reg_clk); while (!rvalid);
        value = rdata;
        check(value == 32'd12, "second read after the first handshake");
        #1;
        end_test();
    endtask

    // The write takes effect at the edge after both AW and W are held
    task automatic test_read_during_write();
        logic [31:0] first_read;
        logic [31:0] second_read;
        logic [31:0] third_read;
        bit commit_seen;
        begin_test("read_during_write");
        reset_both();
        write_register(IMAGE_X, 32'd5);
        @(posedge reg_clk);
        #1;
        awaddr = IMAGE_X;
        awvalid = 1'b1;
        wdata = 32'd9;
        wstrb = 4'hF;
        wvalid = 1'b1;
        araddr = IMAGE_X;
        arvalid = 1'b1;

        // AR, AW and W taken together
        @(posedge reg_clk);
        check(awready && wready && arready, "all three taken in one cycle");
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        @(posedge reg_clk);
        first_read = rdata;
        commit_seen = dut.u_regbank.write_commit;
        check(commit_seen, "write takes effect in the second cycle");
        check(first_read == 32'd5, $sformatf("read with the handshake returns %0d", first_read));
        repeat (3) @(posedge reg_clk);
        #1;

        // AR taken in the cycle in which the write takes effect
        @(posedge reg_clk);
        #1;
        awaddr = IMAGE_X;
        awvalid = 1'b1;
        wdata = 32'd13;
        wvalid = 1'b1;
        @(posedge reg_clk);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        araddr = IMAGE_X;
        arvalid = 1'b1;
        @(posedge reg_clk);
        check(arready && dut.u_regbank.write_commit, "AR taken with the write");
        #1;
        arvalid = 1'b0;
        @(posedge reg_clk);
        second_read = rdata;
        check(second_read == 32'd9,
              $sformatf("read in the write cycle returns %0d, expected 9", second_read));
        repeat (3) @(posedge reg_clk);
        #1;
        read_register(IMAGE_X, third_read);
        check(third_read == 32'd13, "later read returns the new value");
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------

    task automatic test_decode_pass();
        logic [31:0] status;
        bit seen;
        int starts;
        begin_test("decode_pass");
        reset_both();
        write_register(IRQ_ENABLE, 32'd7);
        program_config(config_a(32'd60));
        starts = decode_starts();
        write_register(CONTROL, 32'd1);
        read_status(status);
        check(status[BUSY] && !status[PASS], "BUSY within 8 cycles of the response, pass 1");

        // A register write during the pass waits for the next one
        write_register(IMAGE_X, 32'd77);
        wait_status_bit(DONE, 1'b1, 200, seen);
        check(seen, "DONE at the pass end");
        read_status(status);
        check(!status[BUSY] && !status[ERROR] && !status[REFUSED], "BUSY low, no error");
        check(irq, "irq on DONE");
        check(decode_starts() == starts + 1, "one decode start");
        check(dut.u_decoder.config_changes == 0, "configuration held during the pass");
        check(config_tears == 0, "configuration copied whole");
        expect_register(WORDS_READ, 32'd61);
        expect_register(ERROR_WORD, 32'd0);

        // irq falls with the flag, in the cycle after the write
        fork
            write_register(STATUS, 32'h0000_0100);
            begin
                do @(posedge reg_clk); while (!dut.u_regbank.write_status);
                check(irq, "irq high until the W1C takes effect");
                #1;
                check(!irq, "irq low in the cycle after the W1C");
            end
        join
        check(!irq, "irq low after W1C");
        read_status(status);
        check(!status[DONE], "DONE cleared");

        decoder_expected[80:71] = 10'd77;
        write_register(CONTROL, 32'd1);
        wait_status_bit(DONE, 1'b1, 200, seen);
        check(seen, "second pass ended");
        check(dut.u_decoder.config_at_start[80:71] == 10'd77, "next pass takes the new Nx");
        check(config_tears == 0, "second configuration copied whole");
        end_test();
    endtask

    task automatic test_decode_error();
        logic [31:0] status;
        bit seen;
        begin_test("decode_error");
        reset_both();
        write_register(IRQ_ENABLE, 32'd2);
        program_config(config_a(32'hC000_0028));
        write_register(CONTROL, 32'd1);
        wait_status_bit(DONE, 1'b1, 200, seen);
        read_status(status);
        check(status[DONE] && status[ERROR], "DONE and ERROR");
        check(status[13:12] == 2'd2, $sformatf("CAUSE %0d", status[13:12]));
        check(irq, "irq on ERROR");
        expect_register(WORDS_READ, 32'hC000_0029);
        expect_register(ERROR_WORD, 32'hC000_002A);
        write_register(STATUS, 32'h0000_0100);
        check(irq, "irq stays while ERROR is set");
        write_register(STATUS, 32'h0000_0200);
        check(!irq, "irq low after ERROR cleared");
        read_status(status);
        check(status[13:12] == 2'd2, "CAUSE kept after the flags are cleared");

        // The control unit's copy of the error position changes only at the
        // end of pass 1, and the core's sampled reset level clears it
        check(dut.u_control.error_word == 32'hC000_002B && dut.u_control.error_step == 2'b11,
              "error position copied at the pass end");
        program_config(config_a(32'd300));
        write_register(CONTROL, 32'd1);
        repeat (40) @(posedge reg_clk);
        check(dut.u_control.error_word == 32'hC000_002B && dut.u_control.error_step == 2'b11,
              "error position of the last pass kept while the next one runs");
        #1.9;
        rst_n = 1'b0;
        #(CORE_RESET);
        rst_n = 1'b1;
        repeat (40) @(posedge reg_clk);
        check(dut.u_control.error_word == 32'd0 && dut.u_control.error_step == 2'd0,
              "error position cleared by the core reset");
        expect_register(ERROR_WORD, 32'hC000_002A);
        end_test();
    endtask

    task automatic test_reconstruct_pass();
        logic [31:0] status;
        bit seen;
        int starts;
        begin_test("reconstruct_pass");
        reset_both();
        run_decode(32'd30);
        program_config(config_a(32'd30));
        starts = decode_starts();
        write_register(CONTROL, 32'd2);
        read_status(status);
        check(status[BUSY] && status[PASS], "BUSY and PASS 2");
        wait_status_bit(DONE, 1'b1, 400, seen);
        read_status(status);
        check(status[DONE] && !status[ERROR] && status[PASS] && !status[BUSY], "pass 2 ended");
        check(reconstruct_starts() == 1 && decode_starts() == starts, "one pass 2 start");
        check(dut.u_predictor.config_changes == 0, "configuration held during pass 2");
        check(config_tears == 0, "pass 2 configuration copied whole");
        expect_register(WORDS_READ, 32'd31);
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Refused starts
    // ------------------------------------------------------------------------

    localparam int RANGE_CASES = 34;

    // Register, value and whether START is accepted
    logic [7:0]  range_address  [RANGE_CASES];
    logic [31:0] range_value    [RANGE_CASES];
    bit          range_accepted [RANGE_CASES];

    initial begin
        range_address = '{IMAGE_X, IMAGE_X, IMAGE_X, IMAGE_X, IMAGE_Y, IMAGE_Y, IMAGE_Z,
                          IMAGE_Z, IMAGE_Z, QUANT, QUANT, QUANT, QUANT, QUANT, QUANT,
                          WEIGHT, WEIGHT, WEIGHT, WEIGHT, WEIGHT, WEIGHT, ENTROPY, ENTROPY,
                          ENTROPY, ENTROPY, ENTROPY, ENTROPY, ENTROPY, ENTROPY, ENTROPY,
                          ENTROPY, ENTROPY, ENTROPY, SEGMENT_WORDS};
        range_value = '{32'd0, 32'd513, 32'd1023, 32'd512, 32'd0, 32'd65535, 32'd0,
                        32'd257, 32'd256, 32'h0000_0500, 32'h0000_4200, 32'h0004_0200,
                        32'h0003_3200, 32'h0001_0000, 32'h000F_F41F,
                        32'h0000_0656, 32'h0000_0666, 32'h0000_03F0, 32'h0000_0CF0,
                        32'h0000_04F0, 32'h0000_0BF0, 32'h0000_6107, 32'h0000_6121,
                        32'h0000_6108, 32'h0000_6120, 32'h0000_6010, 32'h0000_B910,
                        32'h0000_9810, 32'h0000_8810, 32'h0000_3110, 32'h0000_4110,
                        32'h0000_C110, 32'h0000_B110, 32'd0};
        range_accepted = '{0, 0, 0, 1, 0, 1, 0,
                           0, 1, 0, 0, 0,
                           1, 0, 1,
                           0, 1, 0, 0,
                           1, 1, 0, 0,
                           1, 1, 0, 0,
                           1, 0, 0, 1,
                           0, 1, 0};
    end

    task automatic expect_start(input logic [7:0] address, input logic [31:0] value,
                                input bit accepted);
        logic [31:0] status;
        bit seen;
        int starts;
        string what;
        what = $sformatf("0x%08h at 0x%02h", value, address);
        program_config(config_a(32'd20));
        write_register(address, value);
        decoder_expected = {dut.image_x, dut.image_y, dut.image_z, dut.entropy_umax,
                            dut.entropy_gamma0, dut.entropy_gammastar, dut.segment_words};
        starts = decode_starts();
        write_register(CONTROL, 32'd1);
        read_status(status);
        if (accepted) begin
            check(!status[REFUSED], {what, " accepted"});
            wait_status_bit(DONE, 1'b1, 200, seen);
            check(seen && decode_starts() == starts + 1, {what, " runs"});
        end else begin
            check(status[REFUSED] && !status[BUSY], {what, " refused"});
            repeat (20) @(posedge reg_clk);
            check(decode_starts() == starts, {what, " starts nothing"});
            check(irq, {what, " raises irq"});
        end
        clear_flags();
    endtask

    task automatic test_refusals();
        logic [31:0] status;
        bit seen;
        int starts;
        begin_test("refusals");
        reset_both();
        write_register(IRQ_ENABLE, 32'd4);

        // Both bits
        program_config(config_a(32'd20));
        write_register(CONTROL, 32'd3);
        read_status(status);
        check(status[REFUSED] && !status[BUSY] && !status[DONE], "both bits refused");
        check(decode_starts() == 0 && reconstruct_starts() == 0, "both bits start nothing");
        clear_flags();

        // During a pass, which goes on
        program_config(config_a(32'd200));
        write_register(CONTROL, 32'd1);
        write_register(CONTROL, 32'd2);
        read_status(status);
        check(status[REFUSED] && status[BUSY], "start during a pass refused");
        wait_status_bit(DONE, 1'b1, 400, seen);
        check(seen && decode_starts() == 1 && reconstruct_starts() == 0, "the pass goes on");
        clear_flags();

        // Field ranges
        for (int index = 0; index < RANGE_CASES; index++) begin
            expect_start(range_address[index], range_value[index], range_accepted[index]);
        end

        // Writes without the start byte start nothing
        program_config(config_a(32'd20));
        starts = decode_starts();
        begin
            bit ok;
            write_ordered(CONTROL, 32'd1, 4'b1110, 0, ok);
        end
        read_status(status);
        check(!status[BUSY] && !status[REFUSED], "CONTROL without byte 0 ignored");
        write_register(CONTROL, 32'd0);
        read_status(status);
        check(!status[BUSY] && !status[REFUSED], "CONTROL of 0 ignored");
        check(decode_starts() == starts, "nothing started");
        check(config_tears == 0, "configurations copied whole");
        end_test();
    endtask

    task automatic test_core_reset_refusal();
        logic [31:0] status;
        bit seen;
        begin_test("core_reset_refusal");
        reset_both();
        program_config(config_a(32'd20));
        #3.1;
        rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        read_status(status);
        check(status[CORE_RESET_BIT] && !status[BUSY], "CORE_RESET while the core is in reset");
        write_register(CONTROL, 32'd1);
        read_status(status);
        check(status[REFUSED] && !status[BUSY], "START refused in core reset");
        expect_register(IMAGE_X, 32'd300);
        rst_n = 1'b1;
        repeat (6) @(posedge reg_clk);
        read_status(status);
        check(!status[CORE_RESET_BIT], "CORE_RESET falls after the release");
        clear_flags();
        write_register(CONTROL, 32'd1);
        wait_status_bit(DONE, 1'b1, 200, seen);
        check(seen && decode_starts() == 1, "START accepted after the release");
        end_test();
    endtask

    task automatic test_w1c_meets_done();
        bit ok;
        begin_test("w1c_meets_done");
        reset_both();
        program_config(config_a(32'd24));
        w1c_meetings = 0;
        w1c_lost = 0;
        for (int offset = 0; offset < 12; offset++) begin
            write_register(CONTROL, 32'd1);
            repeat (offset) @(posedge reg_clk);
            repeat (10) begin
                write_ordered(STATUS, 32'h0000_0100, 4'hF, 0, ok);
            end
            clear_flags();
        end
        check(w1c_meetings > 0, "a W1C met a DONE event");
        check(w1c_lost == 0, $sformatf("%0d DONE flags lost to a W1C", w1c_lost));
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Resets of one domain
    // ------------------------------------------------------------------------

    // The start toggle is 1 at both ends and the core idles when reg_rst_n
    // falls 0.3 ns before a clk edge
    task automatic test_review_register_reset_idle();
        logic [31:0] status;
        int starts;
        begin_test("review_register_reset_idle");
        for (int variant = 0; variant < 2; variant++) begin
            reset_both();
            write_register(IRQ_ENABLE, 32'd7);
            run_decode(32'd20);
            starts = decode_starts();
            @(posedge reg_clk);
            #((variant + 1) * CLK_PERIOD - 0.3);
            reg_rst_n = 1'b0;
            #(REG_RESET);
            reg_rst_n = 1'b1;
            repeat (30) @(posedge reg_clk);
            check(decode_starts() == starts,
                  $sformatf("no start after the register reset (edge %0d)", variant));
            check(config_tears == 0, "no torn configuration");
            read_status(status);
            check(status == 32'd0, $sformatf("STATUS 0x%08h after the register reset", status));
            check(!irq, "irq low");
            expect_register(IMAGE_X, 32'd1);
        end
        end_test();
    endtask

    // One pass has ended, so the done toggle is 1 at both ends, when rst_n
    // falls 0.3 ns before a clk edge
    task automatic test_review_core_reset_idle();
        logic [31:0] status;
        int starts;
        begin_test("review_core_reset_idle");
        for (int variant = 0; variant < 2; variant++) begin
            reset_both();
            write_register(IRQ_ENABLE, 32'd7);
            run_decode(32'd20);
            starts = decode_starts();
            @(posedge reg_clk);
            #((variant + 1) * CLK_PERIOD - 0.3);
            rst_n = 1'b0;
            #(CORE_RESET);
            rst_n = 1'b1;
            repeat (30) @(posedge reg_clk);
            read_status(status);
            check(!status[DONE] && !status[ERROR] && !status[REFUSED] && !status[BUSY],
                  $sformatf("STATUS 0x%08h after the core reset (edge %0d)", status, variant));
            check(!irq, "no irq after the core reset");
            check(decode_starts() == starts, "no start after the core reset");
        end
        end_test();
    endtask

    // reg_rst_n falls at every 0.5 ns step around a genuine START, whose
    // toggle changes at the second reg_clk edge after the write is offered
    task automatic test_review_register_reset_start();
        int starts;
        bit ok;
        begin_test("review_register_reset_start");
        for (int step = 0; step < 140; step++) begin
            reset_both();
            program_config(config_a(32'd8));
            starts = decode_starts();
            fork
                write_ordered(CONTROL, 32'd1, 4'hF, 0, ok);
                begin
                    @(posedge reg_clk);
                    #(REG_PERIOD + step * 0.5 + 0.1);
                    reg_rst_n = 1'b0;
                    #(REG_RESET);
                    reg_rst_n = 1'b1;
                end
            join
            repeat (30) @(posedge reg_clk);
            check(decode_starts() <= starts + 1,
                  $sformatf("step %0d: %0d starts from one START", step, decode_starts() - starts));
            check(config_tears == 0, $sformatf("step %0d: torn configuration copy", step));
            config_tears = 0;
        end
        end_test();
    endtask

    task automatic test_register_reset_after_pass();
        logic [31:0] status;
        bit seen;
        int dones;
        begin_test("register_reset_after_pass");
        reset_both();
        run_decode(32'd20);
        #5.7;
        reg_rst_n = 1'b0;
        #(REG_RESET);
        reg_rst_n = 1'b1;
        repeat (6) @(posedge reg_clk);
        write_register(IRQ_ENABLE, 32'd1);
        program_config(config_a(32'd300));
        dones = decode_dones();
        done_rises = 0;
        irq_rises = 0;
        write_register(CONTROL, 32'd1);
        repeat (60) @(posedge reg_clk);
        check(done_rises == 0 && irq_rises == 0, "no DONE or irq during the next pass");
        read_status(status);
        check(status[BUSY] && !status[DONE], "next pass running");
        wait_status_bit(DONE, 1'b1, 400, seen);
        check(seen && decode_dones() == dones + 1, "DONE at the pass end");
        check(done_rises == 1, "one DONE");
        end_test();
    endtask

    task automatic test_core_reset_after_start();
        logic [31:0] status;
        bit seen;
        begin_test("core_reset_after_start");
        reset_both();
        write_register(IRQ_ENABLE, 32'd7);
        program_config(config_a(32'd400));
        write_register(CONTROL, 32'd1);
        repeat (20) @(posedge reg_clk);
        check(decode_starts() == 1, "pass started");
        #2.2;
        rst_n = 1'b0;
        repeat (3) @(posedge reg_clk);
        read_status(status);
        check(status[CORE_RESET_BIT] && !status[BUSY], "BUSY low in core reset");
        #(CORE_RESET);
        rst_n = 1'b1;
        repeat (300) @(posedge reg_clk);
        check(decode_starts() == 1, "no unrequested pass after the core reset");
        read_status(status);
        check(status == 32'd0, $sformatf("STATUS 0x%08h after the abandoned pass", status));
        check(!irq, "no irq from the abandoned pass");
        program_config(config_a(32'd20));
        write_register(CONTROL, 32'd1);
        wait_status_bit(DONE, 1'b1, 200, seen);
        check(seen && decode_starts() == 2, "next START runs");
        end_test();
    endtask

    task automatic test_register_reset_mid_pass();
        logic [31:0] status;
        bit seen;
        begin_test("register_reset_mid_pass");
        for (int pass = 0; pass < 2; pass++) begin
            reset_both();
            program_config(config_a(32'd300));
            write_register(CONTROL, pass ? 32'd2 : 32'd1);
            repeat (20) @(posedge reg_clk);
            #3.3;
            reg_rst_n = 1'b0;
            #(REG_RESET);
            reg_rst_n = 1'b1;
            repeat (6) @(posedge reg_clk);
            read_status(status);
            check(status[BUSY] && status[PASS] == pass[0],
                  $sformatf("pass %0d running after the register reset", pass + 1));
            expect_register(IMAGE_X, 32'd1);
            program_config(config_a(32'd20));
            write_register(CONTROL, 32'd1);
            read_status(status);
            check(status[REFUSED], "START refused while the pass runs");
            write_register(STATUS, 32'h0000_0400);
            wait_status_bit(DONE, 1'b1, 600, seen);
            check(seen, "DONE reported after the register reset");
            check(dut.u_decoder.config_changes == 0 && dut.u_predictor.config_changes == 0,
                  "running configuration unchanged");
            check(config_tears == 0, "configuration copied whole");
            if (pass == 0) begin
                expect_register(WORDS_READ, 32'd301);
            end
        end
        end_test();
    endtask

    task automatic test_core_reset_mid_pass();
        logic [31:0] status;
        int dones;
        begin_test("core_reset_mid_pass");
        reset_both();
        write_register(IRQ_ENABLE, 32'd7);
        program_config(config_a(32'd300));
        write_register(CONTROL, 32'd1);
        repeat (40) @(posedge reg_clk);
        dones = decode_dones();
        #1.9;
        rst_n = 1'b0;
        #(CORE_RESET);
        rst_n = 1'b1;
        repeat (400) @(posedge reg_clk);
        read_status(status);
        check(status == 32'd0, $sformatf("STATUS 0x%08h after the abandoned pass", status));
        check(decode_dones() == dones && !irq, "no DONE from the abandoned pass");
        expect_register(IMAGE_X, 32'd300);
        end_test();
    endtask

    // A transfer offered in the first cycle after the release is taken once
    // its ready rises, within 4 cycles
    task automatic test_first_cycle_access();
        int cycles;
        bit ok;
        logic [31:0] status;
        begin_test("first_cycle_access");
        reset_both();
        @(posedge reg_clk);
        #2.5;
        reg_rst_n = 1'b0;
        #(REG_RESET);
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        #1;
        awaddr = IMAGE_X;
        awvalid = 1'b1;
        wdata = 32'd33;
        wstrb = 4'hF;
        wvalid = 1'b1;
        araddr = IMAGE_Y;
        arvalid = 1'b1;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (!(awready && wready && arready) && cycles < 20);
        check(cycles <= 4, $sformatf("ready after %0d cycles", cycles));
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        do @(posedge reg_clk); while (!rvalid);
        check(rdata == 32'd1, "read in the first cycle returns the reset value");
        do @(posedge reg_clk); while (!bvalid);
        #1;
        expect_register(IMAGE_X, 32'd33);

        // START offered in the first cycle after a core reset
        program_config(config_a(32'd20));
        #2.0;
        rst_n = 1'b0;
        #(CORE_RESET);
        rst_n = 1'b1;
        write_ordered(CONTROL, 32'd1, 4'hF, 0, ok);
        read_status(status);
        check(status[REFUSED] || status[BUSY] || status[DONE], "START right after the core reset is answered");
        if (status[REFUSED]) begin
            clear_flags();
            write_register(CONTROL, 32'd1);
        end
        repeat (60) @(posedge reg_clk);
        read_status(status);
        check(status[DONE] && decode_starts() == 1, "pass runs after the core reset");
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Pass ends around a register reset
    // ------------------------------------------------------------------------

    localparam int END_ASSERT = 40;

    realtime pass_end_time;
    realtime reg_edge_time;

    always @(posedge dut.decode_done) begin
        pass_end_time = $realtime;
    end

    always @(posedge reg_clk) begin
        reg_edge_time = $realtime;
    end

    // Category of an end: before the assertion, in the reset, within 4
    // reg_clk cycles after the release, later
    localparam int ENDS_BEFORE = 0;
    localparam int ENDS_IN     = 1;
    localparam int ENDS_AFTER  = 2;
    localparam int ENDS_LATE   = 3;

    // The decoder's done rises length clk cycles after the edge that follows
    // its start, and reg_rst_n falls 2 ns after edge END_ASSERT + phase
    task automatic register_reset_end_one(input bit with_error, input int phase, input int length,
                                          output int category, output bit reported,
                                          output real after_release, output real release_offset);
        logic [31:0] segment;
        logic [31:0] status;
        logic [31:0] words;
        logic [31:0] position;
        realtime     asserted;
        realtime     released;
        int          starts;
        int          dones;
        bit          whole;
        bit          none;
        string       kind;
        string       where;

        segment = (with_error ? 32'hC000_0000 : 32'd0) | length;
        reset_both();
        program_config(config_a(segment));
        starts = dut.u_decoder.starts;
        dones = dut.u_decoder.dones;
        done_rises = 0;
        fork
            write_register(CONTROL, 32'd1);
            begin
                do @(posedge clk); while (dut.u_decoder.starts == starts);
                #((END_ASSERT + phase) * CLK_PERIOD + 2.0);
                asserted = $realtime;
                reg_rst_n = 1'b0;
                #(REG_RESET);
                released = $realtime;
                release_offset = released - reg_edge_time;
                reg_rst_n = 1'b1;
            end
        join
        while (dut.u_decoder.dones == dones) begin
            @(posedge clk);
        end
        repeat (20) @(posedge reg_clk);
        read_status(status);
        read_register(WORDS_READ, words);
        read_register(ERROR_WORD, position);

        if (pass_end_time < asserted) begin
            category = ENDS_BEFORE;
        end else if (pass_end_time < released) begin
            category = ENDS_IN;
        end else if (pass_end_time <= released + 4 * REG_PERIOD) begin
            category = ENDS_AFTER;
        end else begin
            category = ENDS_LATE;
        end
        reported = status[DONE];
        after_release = (pass_end_time - released) / CLK_PERIOD;

        whole = status[DONE] && status[ERROR] == with_error
                && status[13:12] == (with_error ? 2'd2 : 2'd0)
                && words == segment + 32'd1
                && position == (with_error ? segment + 32'd2 : 32'd0);
        none = !status[DONE] && !status[ERROR] && status[13:12] == 2'd0
               && words == 32'd0 && position == 32'd0;
        kind = with_error ? "error" : "good";
        where = $sformatf("%s pass ending %0.2f clk cycles after the assertion", kind,
                          (pass_end_time - asserted) / CLK_PERIOD);
        where = {where, $sformatf(", STATUS 0x%08h, WORDS_READ 0x%08h, ERROR_WORD 0x%08h",
                                  status, words, position)};
        check(!status[BUSY], {where, ": BUSY after the end"});
        case (category)
            ENDS_BEFORE: begin
                check(none && done_rises <= 1, {where, ": cleared by the reset"});
            end
            ENDS_IN: begin
                check(none && done_rises == 0, {where, ": no DONE or ERROR, nothing loaded"});
            end
            ENDS_AFTER: begin
                check((whole || none) && done_rises == int'(status[DONE]),
                      {where, ": all results loaded or none"});
            end
            default: begin
                check(whole && done_rises == 1, {where, ": reported"});
            end
        endcase
    endtask

    // Pass 1 ends at every clk edge from 16 cycles before the assertion to
    // 16 after the 4 reg_clk cycles that follow the release, with the
    // assertion in either half of a reg_clk cycle
    task automatic test_register_reset_end();
        int    counts [4];
        int    category;
        bit    reported;
        real   after_release;
        real   release_offset;
        int    reported_after;
        real   first_reported;
        string kind;
        string line;
        begin_test("register_reset_end");
        for (int with_error = 1; with_error >= 0; with_error--) begin
            for (int phase = 0; phase < 2; phase++) begin
                counts = '{0, 0, 0, 0};
                reported_after = 0;
                first_reported = 0.0;
                for (int step = -16; step <= 40; step++) begin
                    register_reset_end_one(with_error[0], phase, END_ASSERT + phase + step, category,
                                           reported, after_release, release_offset);
                    counts[category]++;
                    if (category == ENDS_AFTER && reported) begin
                        if (reported_after == 0) begin
                            first_reported = after_release;
                        end
                        reported_after++;
                    end
                end
                kind = with_error ? "error" : "good";
                line = $sformatf("  %s: %s passes, release %0.2f ns after a reg_clk edge: ", test_name,
                                 kind, release_offset);
                line = {line, $sformatf("%0d ends before, %0d in the reset, ", counts[ENDS_BEFORE],
                                        counts[ENDS_IN])};
                line = {line, $sformatf("%0d within 4 reg_clk cycles after (%0d reported, ",
                                        counts[ENDS_AFTER], reported_after)};
                line = {line, $sformatf("the first %0.2f clk cycles after the release), %0d later",
                                        first_reported, counts[ENDS_LATE])};
                $display("%s", line);
            end
        end
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Reset sweep
    // ------------------------------------------------------------------------

    // A reset at every 1 ns step across a START crossing and the pass end.
    // Mode 0 resets the core, 1 the register bank, 2 both.
    task automatic sweep_one(input int mode, input real offset, input real core_length,
                             input real register_length);
        logic [31:0] status;
        int starts;
        int dones;
        bit ok;
        bit seen;
        reset_both();
        program_config(config_a(32'd8));
        starts = decode_starts();
        dones = decode_dones();
        done_rises = 0;
        config_tears = 0;
        fork
            write_ordered(CONTROL, 32'd1, 4'hF, 0, ok);
            begin
                #(offset);
                if (mode != 1) begin
                    rst_n = 1'b0;
                end
                if (mode != 0) begin
                    reg_rst_n = 1'b0;
                end
                fork
                    begin
                        #(core_length);
                        rst_n = 1'b1;
                    end
                    begin
                        #(register_length);
                        reg_rst_n = 1'b1;
                    end
                join
            end
        join
        repeat (60) @(posedge reg_clk);
        check(decode_starts() <= starts + 1, $sformatf("mode %0d offset %0.1f: one START, %0d starts",
              mode, offset, decode_starts() - starts));
        check(config_tears == 0, $sformatf("mode %0d offset %0.1f: torn configuration", mode, offset));
        check(done_rises <= decode_dones() - dones,
              $sformatf("mode %0d offset %0.1f: DONE without a pass end", mode, offset));
        if (mode != 0) begin
            check(done_rises == 0 || decode_starts() == starts + 1,
                  $sformatf("mode %0d offset %0.1f: DONE without a start", mode, offset));
        end

        // Recovery
        clear_flags();
        program_config(config_a(32'd10));
        starts = decode_starts();
        write_register(CONTROL, 32'd1);
        wait_status_bit(DONE, 1'b1, 100, seen);
        check(seen && decode_starts() == starts + 1,
              $sformatf("mode %0d offset %0.1f: next pass runs", mode, offset));
        read_status(status);
        check(status[DONE] && !status[ERROR] && !status[REFUSED] && !status[BUSY],
              $sformatf("mode %0d offset %0.1f: STATUS 0x%08h after recovery", mode, offset, status));
    endtask

    task automatic test_reset_sweep(input string name, input real core_length,
                                    input real register_length);
        begin_test(name);
        for (int mode = 0; mode < 3; mode++) begin
            for (int step = 0; step < 160; step++) begin
                sweep_one(mode, step * 1.0 + 0.3, core_length, register_length);
            end
        end
        end_test();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("only=%s", only)) begin
            only = "";
        end
        tests_passed = 0;
        tests_failed = 0;
        config_tears = 0;
        decoder_expected = '0;
        predictor_expected = '0;
        status_done_before = 1'b0;
        irq_before = 1'b0;
        meeting_before = 1'b0;
        idle_bus();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;

        if (selected("reset_values")) test_reset_values();
        if (selected("register_access")) test_register_access();
        if (selected("axi_ordering")) test_axi_ordering();
        if (selected("read_during_write")) test_read_during_write();
        if (selected("decode_pass")) test_decode_pass();
        if (selected("decode_error")) test_decode_error();
        if (selected("reconstruct_pass")) test_reconstruct_pass();
        if (selected("refusals")) test_refusals();
        if (selected("core_reset_refusal")) test_core_reset_refusal();
        if (selected("w1c_meets_done")) test_w1c_meets_done();
        if (selected("review_register_reset_idle")) test_review_register_reset_idle();
        if (selected("review_core_reset_idle")) test_review_core_reset_idle();
        if (selected("review_register_reset_start")) test_review_register_reset_start();
        if (selected("register_reset_after_pass")) test_register_reset_after_pass();
        if (selected("core_reset_after_start")) test_core_reset_after_start();
        if (selected("register_reset_mid_pass")) test_register_reset_mid_pass();
        if (selected("core_reset_mid_pass")) test_core_reset_mid_pass();
        if (selected("first_cycle_access")) test_first_cycle_access();
        if (selected("register_reset_end")) test_register_reset_end();
        if (selected("reset_sweep")) test_reset_sweep("reset_sweep", CORE_RESET, REG_RESET);

        $display("control: %0d passed, %0d failed", tests_passed, tests_failed);
        if (tests_failed != 0) begin
            $fatal(1, "control testbench failed");
        end
        $finish;
    end

endmodule
