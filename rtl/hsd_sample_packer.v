// ============================================================================
// hsd_sample_packer.v   Lane samples reordered into output beats
// ============================================================================

module hsd_sample_packer #(
    parameter LANES = 3,
    parameter SLOTS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  clear,
    input  wire [9:0]            nx,
    input  wire [15:0]           ny,
    input  wire [8:0]            nz,

    // Lane samples
    input  wire [LANES-1:0]      sample_valid,
    input  wire [32*LANES-1:0]   sample,
    input  wire [3*LANES-1:0]    sample_slot,

    // Pixel slots
    input  wire                  slot_taken,
    output wire                  slot_free,

    // Sample stream
    output reg  [63:0]           m_sample_tdata,
    output reg                   m_sample_tvalid,
    input  wire                  m_sample_tready,
    output reg                   m_sample_tlast,
    output wire                  finished,
    output wire                  clock_request
);

    // ------------------------------------------------------------------------
    // Slot storage
    // ------------------------------------------------------------------------

    reg [32*SLOTS*LANES-1:0] stored;
    reg [SLOTS*LANES-1:0]    written;

    reg [2:0] read_slot;
    reg [1:0] band;
    reg [9:0] x;
    reg [8:0] group_base;
    reg [15:0] y;
    reg [3:0] slots_free;

    wire [8:0] bands_left = nz - group_base;
    wire       group_last = (bands_left <= LANES);
    wire [1:0] band_last  = group_last ? bands_left[1:0] - 2'd1 : LANES - 1;
    wire       pixel_done = (band == band_last);
    wire       line_done  = pixel_done & (x == nx - 10'd1) & group_last;
    wire       image_done = line_done & (y == ny - 16'd1);

    wire [4:0]  read_index      = read_slot * LANES + {3'd0, band};
    wire [31:0] candidate       = stored[32*read_index+:32];
    wire        candidate_ready = written[read_index];

    reg         half_valid;
    reg  [31:0] half;
    reg         final_beat;

    wire out_free = ~m_sample_tvalid | m_sample_tready;
    wire emit     = half_valid | line_done;
    wire consume  = candidate_ready & (~emit | out_free);

    genvar slot;
    genvar lane;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                wire hit = sample_valid[lane] & (sample_slot[3*lane+:3] == slot);

                always @(posedge clk) begin
                    if (hit) begin
                        stored[32*(slot*LANES+lane)+:32] <= sample[32*lane+:32];
                    end
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        written[slot*LANES+lane] <= 1'b0;
                    end else if (clear) begin
                        written[slot*LANES+lane] <= 1'b0;
                    end else if (hit) begin
                        written[slot*LANES+lane] <= 1'b1;
                    end else if (consume && read_slot == slot && band == lane) begin
                        written[slot*LANES+lane] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot  <= 3'd0;
            band       <= 2'd0;
            x          <= 10'd0;
            group_base <= 9'd0;
            y          <= 16'd0;
            half_valid <= 1'b0;
        end else if (clear) begin
            read_slot  <= 3'd0;
            band       <= 2'd0;
            x          <= 10'd0;
            group_base <= 9'd0;
            y          <= 16'd0;
            half_valid <= 1'b0;
        end else if (consume) begin
            half_valid <= ~emit;
            if (!pixel_done) begin
                band <= band + 2'd1;
            end else begin
                band      <= 2'd0;
                read_slot <= (read_slot == SLOTS - 1) ? 3'd0 : read_slot + 3'd1;
                if (x != nx - 10'd1) begin
                    x <= x + 10'd1;
                end else begin
                    x <= 10'd0;
                    if (!group_last) begin
                        group_base <= group_base + LANES;
                    end else begin
                        group_base <= 9'd0;
                        y          <= y + 16'd1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (consume & ~emit) begin
            half <= candidate;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_sample_tvalid <= 1'b0;
            m_sample_tlast  <= 1'b0;
            m_sample_tdata  <= 64'd0;
            final_beat      <= 1'b0;
        end else if (clear) begin
            m_sample_tvalid <= 1'b0;
            m_sample_tlast  <= 1'b0;
            final_beat      <= 1'b0;
        end else if (consume & emit) begin
            m_sample_tvalid <= 1'b1;
            m_sample_tlast  <= line_done;
            m_sample_tdata  <= half_valid ? {candidate, half} : {32'd0, candidate};
            final_beat      <= image_done;
        end else if (m_sample_tready) begin
            m_sample_tvalid <= 1'b0;
        end
    end

    assign finished = m_sample_tvalid & m_sample_tready & final_beat;

    // ------------------------------------------------------------------------
    // Free slots
    // ------------------------------------------------------------------------

    wire slot_done = consume & pixel_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots_free <= SLOTS;
        end else if (clear) begin
            slots_free <= SLOTS;
        end else begin
            slots_free <= slots_free + {3'd0, slot_done} - {3'd0, slot_taken};
        end
    end

    assign slot_free = (slots_free != 4'd0);

    // ------------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------------

    assign clock_request = |written | m_sample_tvalid;

endmodule
