// ============================================================================
// hsd_regbank.v   AXI4-Lite register bank and interrupt
// ============================================================================

module hsd_regbank #(
    parameter LANES = 3
) (
    input  wire        reg_clk,
    input  wire        reset_n,
    input  wire        reset_level_n,

    // AXI4-Lite slave
    input  wire [7:2]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:2]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg         irq,

    // Core state, launched on clk
    input  wire        core_reset_level_n,
    input  wire        done_toggle,
    input  wire        core_busy,
    input  wire        core_pass,
    input  wire        core_error,
    input  wire [1:0]  core_error_cause,
    input  wire [31:0] core_words_read,
    input  wire [31:0] core_error_word,
    input  wire [1:0]  core_error_step,

    // Pass request and configuration to the core
    output reg         start_toggle,
    output reg         start_pass,
    output reg  [9:0]  image_x,
    output reg  [15:0] image_y,
    output reg  [8:0]  image_z,
    output reg  [4:0]  quant_m,
    output reg  [2:0]  quant_theta,
    output reg  [3:0]  quant_phi,
    output reg  [3:0]  quant_psi,
    output reg  [3:0]  weight_vmin,
    output reg  [3:0]  weight_vmax,
    output reg  [3:0]  weight_tinc,
    output reg  [5:0]  entropy_umax,
    output reg  [3:0]  entropy_gamma0,
    output reg  [3:0]  entropy_gammastar,
    output reg  [31:0] segment_words
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [5:0] WORD_ID            = 6'h00;
    localparam [5:0] WORD_CONFIG        = 6'h01;
    localparam [5:0] WORD_CONTROL       = 6'h02;
    localparam [5:0] WORD_STATUS        = 6'h03;
    localparam [5:0] WORD_IRQ_ENABLE    = 6'h04;
    localparam [5:0] WORD_IMAGE_X       = 6'h05;
    localparam [5:0] WORD_IMAGE_Y       = 6'h06;
    localparam [5:0] WORD_IMAGE_Z       = 6'h07;
    localparam [5:0] WORD_QUANT         = 6'h08;
    localparam [5:0] WORD_WEIGHT        = 6'h09;
    localparam [5:0] WORD_ENTROPY       = 6'h0A;
    localparam [5:0] WORD_SEGMENT_WORDS = 6'h0B;
    localparam [5:0] WORD_WORDS_READ    = 6'h0C;
    localparam [5:0] WORD_ERROR_WORD    = 6'h0D;
    localparam [5:0] WORD_IRQ_STATUS    = 6'h0E;

    localparam [31:0] BLOCK_ID    = 32'h4853_4406;
    localparam [2:0]  LANES_FIELD = LANES;

    // ------------------------------------------------------------------------
    // Core state capture
    // ------------------------------------------------------------------------

    reg core_reset_seen_n;
    reg done_seen;
    reg done_stored;
    reg busy_seen;
    reg pass_seen;

    // Capture flops run through either reset, so the other domain is
    // followed while this one is held
    always @(posedge reg_clk) begin
        core_reset_seen_n <= core_reset_level_n;
        done_seen <= done_toggle;
        done_stored <= done_seen;
        busy_seen <= core_busy;
        pass_seen <= core_pass;
    end

    wire event_mask = ~reset_level_n | ~core_reset_seen_n;
    wire done_event = (done_seen ^ done_stored) & ~event_mask;

    // ------------------------------------------------------------------------
    // AXI4-Lite handshakes
    // ------------------------------------------------------------------------

    reg        port_open;
    reg        address_held;
    reg        data_held;
    reg        write_response;
    reg        read_response;
    reg [31:0] read_data;
    reg [31:0] read_value;
    reg [5:0]  write_word;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;

    assign s_axil_awready = port_open & ~address_held & ~write_response;
    assign s_axil_wready  = port_open & ~data_held & ~write_response;
    assign s_axil_arready = port_open & ~read_response;
    assign s_axil_bvalid  = write_response;
    assign s_axil_bresp   = 2'b00;
    assign s_axil_rvalid  = read_response;
    assign s_axil_rdata   = read_data;
    assign s_axil_rresp   = 2'b00;

    wire address_take = s_axil_awvalid & s_axil_awready;
    wire data_take    = s_axil_wvalid & s_axil_wready;
    wire read_take    = s_axil_arvalid & s_axil_arready;
    wire write_commit = address_held & data_held;

    // Ports open one cycle after both reset versions have released
    always @(posedge reg_clk or negedge reset_n) begin
        if (!reset_n) begin
            port_open <= 1'b0;
        end else begin
            port_open <= reset_level_n;
        end
    end

    // The held flags start the register writes that the core reads, so they
    // are cleared by the sampled level and not by the asynchronous reset. A
    // write whose two handshakes were both taken before the reset may still
    // land in the first cycles of the reset, before the level clears it.
    always @(posedge reg_clk) begin
        if (!reset_level_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
        end else begin
            if (address_take) begin
                address_held <= 1'b1;
            end else if (write_commit) begin
                address_held <= 1'b0;
            end

            if (data_take) begin
                data_held <= 1'b1;
            end else if (write_commit) begin
                data_held <= 1'b0;
            end
        end
    end

    always @(posedge reg_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_response <= 1'b0;
            read_response <= 1'b0;
            read_data <= 32'd0;
        end else begin
            if (write_commit) begin
                write_response <= 1'b1;
            end else if (s_axil_bready) begin
                write_response <= 1'b0;
            end

            if (read_take) begin
                read_response <= 1'b1;
                read_data <= read_value;
            end else if (s_axil_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    // Write payload
    always @(posedge reg_clk) begin
        if (address_take) begin
            write_word <= s_axil_awaddr[7:2];
        end
        if (data_take) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // ------------------------------------------------------------------------
    // Register words and byte strobes
    // ------------------------------------------------------------------------

    wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                               {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    wire [31:0] image_x_word = {22'd0, image_x};
    wire [31:0] image_y_word = {16'd0, image_y};
    wire [31:0] image_z_word = {23'd0, image_z};
    wire [31:0] quant_word   = {12'd0, quant_psi, quant_phi, 1'b0, quant_theta, 3'd0, quant_m};
    wire [31:0] weight_word  = {20'd0, weight_tinc, weight_vmax, weight_vmin};
    wire [31:0] entropy_word = {16'd0, entropy_gammastar, entropy_gamma0, 2'd0, entropy_umax};

    wire [31:0] written = write_data & strobe_mask;
    wire [31:0] kept    = ~strobe_mask;

    wire write_control = write_commit & (write_word == WORD_CONTROL) & write_strobe[0];
    wire write_status  = write_commit & (write_word == WORD_STATUS) & write_strobe[1];
    wire write_enable  = write_commit & (write_word == WORD_IRQ_ENABLE) & write_strobe[0];

    // ------------------------------------------------------------------------
    // Start checks
    // ------------------------------------------------------------------------

    reg pass_running;

    wire busy = pass_running | busy_seen;

    wire [4:0] theta_limit = 5'd1 << quant_theta;

    wire config_valid = (image_x != 10'd0)
                      & (image_x <= 10'd512)
                      & (image_y != 16'd0)
                      & (image_z != 9'd0)
                      & (image_z <= 9'd256)
                      & (quant_theta <= 3'd4)
                      & ({1'b0, quant_phi} < theta_limit)
                      & ({1'b0, quant_psi} < theta_limit)
                      & (weight_vmax >= weight_vmin)
                      & (weight_tinc >= 4'd4)
                      & (weight_tinc <= 4'd11)
                      & (entropy_umax >= 6'd8)
                      & (entropy_umax <= 6'd32)
                      & (entropy_gamma0 >= 4'd1)
                      & (entropy_gamma0 <= 4'd8)
                      & (entropy_gammastar >= 4'd4)
                      & (entropy_gammastar > entropy_gamma0)
                      & (entropy_gammastar <= 4'd11)
                      & (segment_words != 32'd0);

    wire start_request = write_control & (write_data[0] | write_data[1]);
    wire start_refused = start_request & ((write_data[0] & write_data[1])
                                          | busy
                                          | ~core_reset_seen_n
                                          | ~config_valid);
    wire start_accept  = start_request & ~start_refused;

    // ------------------------------------------------------------------------
    // Start request and configuration
    // ------------------------------------------------------------------------

    // These flops are read by the core, so they are cleared only by the
    // sampled reset levels and never by an asynchronous reset. The core sees
    // either level one cycle before the clear reaches its capture flops.
    always @(posedge reg_clk) begin
        if (!reset_level_n || !core_reset_seen_n) begin
            start_toggle <= 1'b0;
        end else if (start_accept) begin
            start_toggle <= ~start_toggle;
        end
    end

    always @(posedge reg_clk) begin
        if (!reset_level_n) begin
            start_pass <= 1'b0;
            image_x <= 10'd1;
            image_y <= 16'd1;
            image_z <= 9'd1;
            quant_m <= 5'd0;
            quant_theta <= 3'd0;
            quant_phi <= 4'd0;
            quant_psi <= 4'd0;
            weight_vmin <= 4'd5;
            weight_vmax <= 4'd9;
            weight_tinc <= 4'd6;
            entropy_umax <= 6'd16;
            entropy_gamma0 <= 4'd1;
            entropy_gammastar <= 4'd6;
            segment_words <= 32'd0;
        end else begin
            if (start_accept) begin
                start_pass <= write_data[1];
            end

            if (write_commit) begin
                case (write_word)
                    WORD_IMAGE_X: begin
                        image_x <= (image_x & kept[9:0]) | written[9:0];
                    end
                    WORD_IMAGE_Y: begin
                        image_y <= (image_y & kept[15:0]) | written[15:0];
                    end
                    WORD_IMAGE_Z: begin
                        image_z <= (image_z & kept[8:0]) | written[8:0];
                    end
                    WORD_QUANT: begin
                        quant_m <= (quant_m & kept[4:0]) | written[4:0];
                        quant_theta <= (quant_theta & kept[10:8]) | written[10:8];
                        quant_phi <= (quant_phi & kept[15:12]) | written[15:12];
                        quant_psi <= (quant_psi & kept[19:16]) | written[19:16];
                    end
                    WORD_WEIGHT: begin
                        weight_vmin <= (weight_vmin & kept[3:0]) | written[3:0];
                        weight_vmax <= (weight_vmax & kept[7:4]) | written[7:4];
                        weight_tinc <= (weight_tinc & kept[11:8]) | written[11:8];
                    end
                    WORD_ENTROPY: begin
                        entropy_umax <= (entropy_umax & kept[5:0]) | written[5:0];
                        entropy_gamma0 <= (entropy_gamma0 & kept[11:8]) | written[11:8];
                        entropy_gammastar <= (entropy_gammastar & kept[15:12]) | written[15:12];
                    end
                    WORD_SEGMENT_WORDS: begin
                        segment_words <= (segment_words & kept) | written;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status, interrupt enables and interrupt
    // ------------------------------------------------------------------------

    reg        status_pass;
    reg        status_done;
    reg        status_error;
    reg        status_refused;
    reg [1:0]  status_cause;
    reg [2:0]  irq_enable;
    reg [31:0] words_read;
    reg [31:0] error_word;
    reg [1:0]  error_step;

    // A flag raised and cleared in one cycle stays set
    wire done_next    = done_event | (status_done & ~(write_status & write_data[8]));
    wire error_next   = (done_event & core_error) | (status_error & ~(write_status & write_data[9]));
    wire refused_next = start_refused | (status_refused & ~(write_status & write_data[10]));

    wire [2:0] irq_enable_next = write_enable ? write_data[2:0] : irq_enable;

    // Pass running refuses a START, so it takes the sampled level as well
    always @(posedge reg_clk) begin
        if (!reset_level_n) begin
            pass_running <= 1'b0;
        end else if (start_accept) begin
            pass_running <= 1'b1;
        end else if (done_event || !core_reset_seen_n) begin
            pass_running <= 1'b0;
        end
    end

    always @(posedge reg_clk or negedge reset_n) begin
        if (!reset_n) begin
            status_pass <= 1'b0;
            status_done <= 1'b0;
            status_error <= 1'b0;
            status_refused <= 1'b0;
            status_cause <= 2'd0;
            irq_enable <= 3'd0;
            words_read <= 32'd0;
            error_word <= 32'd0;
            error_step <= 2'd0;
            irq <= 1'b0;
        end else begin
            // Follow the core when it runs a pass started before a register reset
            if (start_accept) begin
                status_pass <= write_data[1];
            end else if (busy_seen) begin
                status_pass <= pass_seen;
            end

            status_done <= done_next;
            status_error <= error_next;
            status_refused <= refused_next;

            if (done_event && core_error) begin
                status_cause <= core_error_cause;
            end

            if (done_event && !status_pass) begin
                words_read <= core_words_read;
                error_word <= core_error_word;
                error_step <= core_error_step;
            end

            irq_enable <= irq_enable_next;

            // irq changes in the same cycle as the flags and enables
            irq <= |({refused_next, error_next, done_next} & irq_enable_next);
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire status_busy       = busy & core_reset_seen_n;

    // The error position is summed here, from the word count and its step
    wire [31:0] error_position = error_word + {{30{error_step[1]}}, error_step};
    wire status_core_reset = ~core_reset_seen_n;

    always @(*) begin
        case (s_axil_araddr[7:2])
            WORD_ID: begin
                read_value = BLOCK_ID;
            end
            WORD_CONFIG: begin
                read_value = {29'd0, LANES_FIELD};
            end
            WORD_STATUS: begin
                read_value = {18'd0, status_cause, 1'b0, status_refused, status_error,
                              status_done, 5'd0, status_core_reset, status_pass, status_busy};
            end
            WORD_IRQ_ENABLE: begin
                read_value = {29'd0, irq_enable};
            end
            WORD_IMAGE_X: begin
                read_value = image_x_word;
            end
            WORD_IMAGE_Y: begin
                read_value = image_y_word;
            end
            WORD_IMAGE_Z: begin
                read_value = image_z_word;
            end
            WORD_QUANT: begin
                read_value = quant_word;
            end
            WORD_WEIGHT: begin
                read_value = weight_word;
            end
            WORD_ENTROPY: begin
                read_value = entropy_word;
            end
            WORD_SEGMENT_WORDS: begin
                read_value = segment_words;
            end
            WORD_WORDS_READ: begin
                read_value = words_read;
            end
            WORD_ERROR_WORD: begin
                read_value = error_position;
            end
            WORD_IRQ_STATUS: begin
                read_value = {29'd0, status_refused & irq_enable[2], status_error & irq_enable[1],
                              status_done & irq_enable[0]};
            end
            default: begin
                read_value = 32'd0;
            end
        endcase
    end

endmodule
