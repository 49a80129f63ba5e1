// ------------------------------------------------------------------------------
// fce_bicubic.v    Bicubic residual interpolator with grid bank reads
// ------------------------------------------------------------------------------

module fce_bicubic #(
    parameter LANES = 12
) (
    input  wire         clk,
    input  wire         test_enable,

    // Schedule
    input  wire         step_run,
    input  wire   [3:0] step_cycle,

    // Angles
    input  wire  [23:0] theta_x,
    input  wire  [23:0] theta_y,

    // XY banks, port 0, ordered {11, 10, 01, 00}
    output wire         xy_read,
    output wire  [31:0] xy_addr,
    input  wire [127:0] xy_data,

    // Focus banks, ordered {1, 0}
    output wire         focus_read,
    output wire         focus_read_next,
    output wire  [15:0] focus_addr,
    output wire  [15:0] focus_addr_next,
    input  wire  [63:0] focus_data,
    input  wire  [63:0] focus_data_next,

    // Residual sums, Q.2 position
    output wire  [25:0] res_x,
    output wire  [25:0] res_y,
    output wire  [25:0] res_f
);

    // Bank bandwidth gives four nodes a cycle, three residuals each
    generate
        if (LANES != 12) begin : g_lanes_check
            $error("fce_bicubic: LANES must be 12");
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grid cell and fraction
    // ------------------------------------------------------------------------

    wire  [4:0] cell_x;
    wire  [4:0] cell_y;
    wire        below_x;
    wire        below_y;
    wire        above_x;
    wire        above_y;
    wire  [4:0] col;
    wire  [4:0] row;
    wire [13:0] frac_x;
    wire [13:0] frac_y;

    assign cell_x  = {~theta_x[23], theta_x[22:19]};
    assign cell_y  = {~theta_y[23], theta_y[22:19]};
    assign below_x = (cell_x == 5'd0);
    assign below_y = (cell_y == 5'd0);
    assign above_x = (cell_x[4:1] == 4'hf);
    assign above_y = (cell_y[4:1] == 4'hf);
    assign col     = below_x ? 5'd1 : (above_x ? 5'd29 : cell_x);
    assign row     = below_y ? 5'd1 : (above_y ? 5'd29 : cell_y);
    assign frac_x  = below_x ? 14'd0 : (above_x ? 14'h3fff : theta_x[18:5]);
    assign frac_y  = below_y ? 14'd0 : (above_y ? 14'h3fff : theta_y[18:5]);

    // First row and column of the neighbourhood, held from step cycle 1
    reg  [4:0] col_first;
    reg  [4:0] row_first;
    reg [13:0] frac_x_held;
    reg [13:0] frac_y_held;

    always @(posedge clk) begin
        if (step_run && step_cycle == 4'd0) begin
            col_first   <= col - 5'd1;
            row_first   <= row - 5'd1;
            frac_x_held <= frac_x;
            frac_y_held <= frac_y;
        end
    end

    // ------------------------------------------------------------------------
    // Catmull-Rom weights
    // ------------------------------------------------------------------------

    // t^2 in step cycle 0, t^3 in cycle 1, weights registered at the end of
    // cycle 2. The square is taken of the raw fraction and clamped after, so
    // the clamp stays out of the product's path.
    reg  [13:0] square_x;
    reg  [13:0] square_y;
    reg  [13:0] cube_x;
    reg  [13:0] cube_y;
    wire [27:0] square_x_full;
    wire [27:0] square_y_full;
    wire [27:0] cube_x_full;
    wire [27:0] cube_y_full;

    assign square_x_full = theta_x[18:5] * theta_x[18:5];
    assign square_y_full = theta_y[18:5] * theta_y[18:5];
    assign cube_x_full   = square_x * frac_x_held;
    assign cube_y_full   = square_y * frac_y_held;

    always @(posedge clk) begin
        if (step_run && step_cycle == 4'd0) begin
            square_x <= below_x ? 14'd0 : (above_x ? 14'h3ffe : square_x_full[27:14]);
            square_y <= below_y ? 14'd0 : (above_y ? 14'h3ffe : square_y_full[27:14]);
        end
    end

    always @(posedge clk) begin
        if (step_run && step_cycle == 4'd1) begin
            cube_x <= cube_x_full[27:14];
            cube_y <= cube_y_full[27:14];
        end
    end

    // Weight sums before the final halving, 18 bits signed
    wire [17:0] t_x;
    wire [17:0] t_y;
    wire [17:0] t2_x;
    wire [17:0] t2_y;
    wire [17:0] t3_x;
    wire [17:0] t3_y;
    wire [17:0] sum_x_0;
    wire [17:0] sum_x_1;
    wire [17:0] sum_x_2;
    wire [17:0] sum_x_3;
    wire [17:0] sum_y_0;
    wire [17:0] sum_y_1;
    wire [17:0] sum_y_2;
    wire [17:0] sum_y_3;

    assign t_x     = {4'd0, frac_x_held};
    assign t_y     = {4'd0, frac_y_held};
    assign t2_x    = {4'd0, square_x};
    assign t2_y    = {4'd0, square_y};
    assign t3_x    = {4'd0, cube_x};
    assign t3_y    = {4'd0, cube_y};
    assign sum_x_0 = {t2_x[16:0], 1'b0} - t3_x - t_x;
    assign sum_x_1 = 18'd32768 + {t3_x[16:0], 1'b0} + t3_x - {t2_x[15:0], 2'b00} - t2_x;
    assign sum_x_2 = {t2_x[15:0], 2'b00} + t_x - {t3_x[16:0], 1'b0} - t3_x;
    assign sum_x_3 = t3_x - t2_x;
    assign sum_y_0 = {t2_y[16:0], 1'b0} - t3_y - t_y;
    assign sum_y_1 = 18'd32768 + {t3_y[16:0], 1'b0} + t3_y - {t2_y[15:0], 2'b00} - t2_y;
    assign sum_y_2 = {t2_y[15:0], 2'b00} + t_y - {t3_y[16:0], 1'b0} - t3_y;
    assign sum_y_3 = t3_y - t2_y;

    // Q1.14 weights, within -1214 to 16384, stored by bank parity: weight
    // {half, parity} belongs to row (column) first + 2 * half + (parity ^
    // first[0]), so each lane keeps one bank and the data needs no mux.
    // The halves rotate after each quad, so that entries 0 and 1 always hold
    // the current quad's weights and the node-weight multipliers start from
    // registers with no select in front of them.
    reg [15:0] weight_row [0:3];
    reg [15:0] weight_col [0:3];

    always @(posedge clk) begin
        if (step_run && step_cycle == 4'd2) begin
            weight_row[0] <= row_first[0] ? sum_y_1[16:1] : sum_y_0[16:1];
            weight_row[1] <= row_first[0] ? sum_y_0[16:1] : sum_y_1[16:1];
            weight_row[2] <= row_first[0] ? sum_y_3[16:1] : sum_y_2[16:1];
            weight_row[3] <= row_first[0] ? sum_y_2[16:1] : sum_y_3[16:1];
            weight_col[0] <= col_first[0] ? sum_x_1[16:1] : sum_x_0[16:1];
            weight_col[1] <= col_first[0] ? sum_x_0[16:1] : sum_x_1[16:1];
            weight_col[2] <= col_first[0] ? sum_x_3[16:1] : sum_x_2[16:1];
            weight_col[3] <= col_first[0] ? sum_x_2[16:1] : sum_x_3[16:1];
        end else if (step_run && step_cycle >= 4'd3 && step_cycle <= 4'd5) begin
            weight_col[0] <= weight_col[2];
            weight_col[1] <= weight_col[3];
            weight_col[2] <= weight_col[0];
            weight_col[3] <= weight_col[1];
            if (step_cycle == 4'd4) begin
                weight_row[0] <= weight_row[2];
                weight_row[1] <= weight_row[3];
                weight_row[2] <= weight_row[0];
                weight_row[3] <= weight_row[1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank reads
    // ------------------------------------------------------------------------

    // Quad q covers rows row_first + 2q[1] + {0, 1} and columns
    // col_first + 2q[0] + {0, 1}. Its reads go out in step cycle q + 1, so
    // that its data reaches the lanes in cycle q + 4.
    wire [1:0] read_quad;
    wire [3:0] row_word;
    wire [3:0] row_word_next;
    wire [3:0] col_word;
    wire [3:0] col_word_next;

    assign read_quad     = step_cycle[1:0] - 2'd1;
    assign xy_read       = step_run & (step_cycle >= 4'd1) & (step_cycle <= 4'd4);
    assign row_word      = row_first[4:1] + {3'd0, read_quad[1]};
    assign row_word_next = row_word + {3'd0, row_first[0]};
    assign col_word      = col_first[4:1] + {3'd0, read_quad[0]};
    assign col_word_next = col_word + {3'd0, col_first[0]};

    // XY bank {r[0], c[0]}: an odd first row or column moves the even bank
    // to the next word
    assign xy_addr[7:0]   = {row_word_next, col_word_next};
    assign xy_addr[15:8]  = {row_word_next, col_word};
    assign xy_addr[23:16] = {row_word, col_word_next};
    assign xy_addr[31:24] = {row_word, col_word};

    // Focus words hold two rows, so an odd first row needs port 1 as well
    assign focus_read      = xy_read;
    assign focus_read_next = xy_read & row_first[0];
    assign focus_addr      = {row_word, col_word, row_word, col_word_next};
    assign focus_addr_next = {row_word + 4'd1, col_word, row_word + 4'd1, col_word_next};

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire lane_enable;
    wire lane_clk;

    assign lane_enable = step_run & (step_cycle >= 4'd3) & (step_cycle <= 4'd8);

    fce_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (test_enable),
        .gclk        (lane_clk)
    );

    // Lane n serves XY bank n = {r[0], c[0]}, three residuals each
    wire [127:0] lane_dx;
    wire [127:0] lane_dy;
    wire [127:0] lane_focus;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank

            localparam ROW_PARITY = bank / 2;
            localparam COL_PARITY = bank % 2;

            // Node weight, (wy * wx) >> 14, within -1214 to 16384
            wire signed [15:0] weight_y;
            wire signed [15:0] weight_x;
            wire signed [31:0] weight_product;
            reg  signed [15:0] node_weight;

            assign weight_y       = weight_row[ROW_PARITY];
            assign weight_x       = weight_col[COL_PARITY];
            assign weight_product = weight_y * weight_x;

            always @(posedge lane_clk) begin
                node_weight <= weight_product[29:14];
            end

            // Residuals of the node in this bank
            wire        [31:0] xy_word;
            wire        [31:0] focus_word;
            wire        [31:0] focus_word_next;
            wire signed [15:0] dx;
            wire signed [15:0] dy;
            wire signed [15:0] focus;

            assign xy_word         = xy_data[32*bank +: 32];
            assign focus_word      = focus_data[32*COL_PARITY +: 32];
            assign focus_word_next = focus_data_next[32*COL_PARITY +: 32];
            assign dx              = xy_word[31:16];
            assign dy              = xy_word[15:0];

            if (ROW_PARITY == 1) begin : g_odd_row
                assign focus = focus_word[31:16];
            end else begin : g_even_row
                // A copy of row_first[0] of the lane's own drives the select,
                // because the shared bit fans out across the block and was the
                // slowest start of the lane products. Each copy loads from
                // row_first in a step cycle of its own (1 for bank 0, 2 for
                // bank 1), before the first lane clock of cycle 3: copies
                // loaded alike from the same input are one register to
                // synthesis, which merged the earlier copies (loaded with
                // row_first in cycle 0) into row_first[0] itself.
                localparam [3:0] COPY_CYCLE = 4'd1 + COL_PARITY;

                reg odd_first;

                always @(posedge clk) begin
                    if (step_run && step_cycle == COPY_CYCLE) begin
                        odd_first <= row_first[0];
                    end
                end

                assign focus = odd_first ? focus_word_next[15:0] : focus_word[15:0];
            end

            // Lane products
            reg signed [31:0] product_dx;
            reg signed [31:0] product_dy;
            reg signed [31:0] product_focus;

            always @(posedge lane_clk) begin
                product_dx    <= dx * node_weight;
                product_dy    <= dy * node_weight;
                product_focus <= focus * node_weight;
            end

            assign lane_dx[32*bank +: 32]    = product_dx;
            assign lane_dy[32*bank +: 32]    = product_dy;
            assign lane_focus[32*bank +: 32] = product_focus;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    // Quad 0 products arrive in cycle 5, the last sum is registered at the
    // end of cycle 8
    wire        sum_first;
    wire        sum_load;
    reg  [35:0] sum_x;
    reg  [35:0] sum_y;
    reg  [35:0] sum_f;
    wire [35:0] start_x;
    wire [35:0] start_y;
    wire [35:0] start_f;

    assign sum_first = (step_cycle == 4'd5);
    assign sum_load  = step_run & (step_cycle >= 4'd5) & (step_cycle <= 4'd8);
    assign start_x   = sum_first ? 36'd0 : sum_x;
    assign start_y   = sum_first ? 36'd0 : sum_y;
    assign start_f   = sum_first ? 36'd0 : sum_f;

    always @(posedge lane_clk) begin
        if (sum_load) begin
            sum_x <= start_x
                     + {{4{lane_dx[31]}}, lane_dx[31:0]}
                     + {{4{lane_dx[63]}}, lane_dx[63:32]}
                     + {{4{lane_dx[95]}}, lane_dx[95:64]}
                     + {{4{lane_dx[127]}}, lane_dx[127:96]};
            sum_y <= start_y
                     + {{4{lane_dy[31]}}, lane_dy[31:0]}
                     + {{4{lane_dy[63]}}, lane_dy[63:32]}
                     + {{4{lane_dy[95]}}, lane_dy[95:64]}
                     + {{4{lane_dy[127]}}, lane_dy[127:96]};
            sum_f <= start_f
                     + {{4{lane_focus[31]}}, lane_focus[31:0]}
                     + {{4{lane_focus[63]}}, lane_focus[63:32]}
                     + {{4{lane_focus[95]}}, lane_focus[95:64]}
                     + {{4{lane_focus[127]}}, lane_focus[127:96]};
        end
    end

    // Sum >> 12, wrapped to 26 bits
    assign res_x = {{2{sum_x[35]}}, sum_x[35:12]};
    assign res_y = {{2{sum_y[35]}}, sum_y[35:12]};
    assign res_f = {{2{sum_f[35]}}, sum_f[35:12]};

endmodule
