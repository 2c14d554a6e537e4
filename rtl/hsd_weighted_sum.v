// ============================================================================
// hsd_weighted_sum.v   Three Booth products and two rows, carry-save
// ============================================================================

module hsd_weighted_sum (
    input  wire [3:0]   second,
    input  wire [113:0] diff,
    input  wire [113:0] weight,
    input  wire [17:0]  sigma,
    input  wire [39:0]  partial_sum,
    input  wire [39:0]  partial_carry,
    output wire [39:0]  sum,
    output wire [39:0]  carry
);

    // Each row is kept as {~sign, low bits} and its sign weight -2^(19+2j)
    // is folded into one constant row, together with -4 s_mid 2^16 and the
    // offset 2^18 s_mid + 2^17 of the high-resolution predicted sample. The
    // constant holds the sign weights of all six products and enters with
    // the directional half.
    localparam [39:0] SIGN_OFFSET = 40'h00_0012_0000;

    localparam ROWS = 3 * 11 + 2;

    // Directional operands, or spectral ones while second is set
    wire [56:0] diff_half;
    wire [56:0] weight_half;

    wire [ROWS*40-1:0] rows;

    genvar product;
    genvar digit;
    generate
        for (product = 0; product < 3; product = product + 1) begin : g_product
            assign diff_half[19*product+:19]   = second[product] ? diff[57+19*product+:19] : diff[19*product+:19];
            assign weight_half[19*product+:19] = second[product] ? weight[57+19*product+:19] : weight[19*product+:19];

            wire [18:0] a = weight_half[19*product+:19];
            wire [18:0] b = diff_half[19*product+:19];
            wire [20:0] b_extended = {b[18], b, 1'b0};
            wire [39:0] negate_row;

            // Radix-4 digits of the difference
            for (digit = 0; digit < 10; digit = digit + 1) begin : g_digit
                wire [2:0]  bits = b_extended[2*digit+:3];
                wire        one  = bits[1] ^ bits[0];
                wire        two  = (bits == 3'b100) | (bits == 3'b011);
                wire        negative = bits[2];
                wire [19:0] selected = one ? {a[18], a} : two ? {a, 1'b0} : 20'd0;
                wire [19:0] partial  = negative ? ~selected : selected;
                wire [39:0] row      = {20'd0, ~partial[19], partial[18:0]};

                assign rows[(3*digit+product)*40+:40] = row << (2 * digit);
                assign negate_row[2*digit]   = negative;
                assign negate_row[2*digit+1] = 1'b0;
            end

            assign negate_row[39:20] = 20'd0;
            assign rows[(30+product)*40+:40] = negate_row;
        end
    endgenerate

    // Central term 2^16 sigma and the constant row, or the directional
    // half's pair, placed last so that it skips the tree's first level
    assign rows[33*40+:40] = second[3] ? partial_sum : {6'd0, sigma, 16'd0};
    assign rows[34*40+:40] = second[3] ? partial_carry : SIGN_OFFSET;

    hsd_carry_save_tree #(
        .ROWS  (ROWS),
        .WIDTH (40)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
