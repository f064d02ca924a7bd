module skd_tensor (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [3*7*12-1:0] in_columns,
  output logic out_valid,
  output logic [32:0] j11,
  output logic [32:0] j22,
  output logic signed [33:0] j12
);

  localparam int LATENCY = 4;
  localparam int ROWS = 5;

  function automatic logic signed [13:0] pixel(int column, int row);
    return $signed({2'b00, in_columns[(column*7+row)*12+:12]});
  endfunction

  logic [LATENCY:0] valid;

  assign valid[0] = in_valid;

  always_ff @(posedge clk)
    if (reset)
      valid[LATENCY:1] <= '0;
    else
      valid[LATENCY:1] <= valid[LATENCY-1:0];

  // stage 1: Sobel on the middle column, rows 1 to 5
  logic signed [14:0] gx [ROWS];
  logic signed [14:0] gy [ROWS];

  for (genvar v = 0; v < ROWS; v++) begin : g_sobel
    localparam int ROW = v + 1;

    always_ff @(posedge clk)
      if (valid[0]) begin
        gx[v] <= 15'(pixel(2, ROW - 1)) + 15'(pixel(2, ROW)) * 15'sd2 + 15'(pixel(2, ROW + 1))
               - 15'(pixel(0, ROW - 1)) - 15'(pixel(0, ROW)) * 15'sd2 - 15'(pixel(0, ROW + 1));
        gy[v] <= 15'(pixel(0, ROW + 1)) + 15'(pixel(1, ROW + 1)) * 15'sd2 + 15'(pixel(2, ROW + 1))
               - 15'(pixel(0, ROW - 1)) - 15'(pixel(1, ROW - 1)) * 15'sd2 - 15'(pixel(2, ROW - 1));
      end
  end

  // stage 2: squares, and the cross product split at bit 8 of gy
  logic [28:0] xx_square [ROWS];
  logic [28:0] yy_square [ROWS];
  logic signed [21:0] xy_high [ROWS];
  logic signed [22:0] xy_low [ROWS];

  for (genvar v = 0; v < ROWS; v++) begin : g_product
    always_ff @(posedge clk)
      if (valid[1]) begin
        xx_square[v] <= gx[v] * gx[v];
        yy_square[v] <= gy[v] * gy[v];
        xy_high[v] <= gx[v] * $signed(gy[v][14:8]);
        xy_low[v] <= gx[v] * $signed({1'b0, gy[v][7:0]});
      end
  end

  // stage 3: column sums, with the four before them
  // Stage 4 adds the five rows in any order, so the newest five column sums
  // are written in turn and only one row is clocked a step. After a core
  // reset the rows hold older sums until five are written, and no produced
  // pixel reads a sum of those steps.
  logic signed [33:0] xx_column;
  logic signed [33:0] yy_column;
  logic signed [33:0] xy_column;
  logic [2:0] history_write;
  logic [30:0] xx_history [5];
  logic [30:0] yy_history [5];
  logic signed [31:0] xy_history [5];

  always_comb begin
    xx_column = '0;
    yy_column = '0;
    xy_column = '0;
    for (int v = 0; v < ROWS; v++) begin
      xx_column += 34'(xx_square[v]);
      yy_column += 34'(yy_square[v]);
      xy_column += (34'(xy_high[v]) <<< 8) + 34'(xy_low[v]);
    end
  end

  always_ff @(posedge clk)
    if (reset)
      history_write <= '0;
    else if (valid[2])
      history_write <= history_write == 3'd4 ? '0 : history_write + 3'd1;

  for (genvar k = 0; k < 5; k++) begin : g_history
    always_ff @(posedge clk)
      if (valid[2] && history_write == 3'(k)) begin
        xx_history[k] <= xx_column[30:0];
        yy_history[k] <= yy_column[30:0];
        xy_history[k] <= xy_column[31:0];
      end
  end

  // stage 4: sums over the last five columns
  always_ff @(posedge clk)
    if (valid[3]) begin
      j11 <= 33'(xx_history[0]) + 33'(xx_history[1]) + 33'(xx_history[2]) + 33'(xx_history[3]) + 33'(xx_history[4]);
      j22 <= 33'(yy_history[0]) + 33'(yy_history[1]) + 33'(yy_history[2]) + 33'(yy_history[3]) + 33'(yy_history[4]);
      j12 <= 34'(xy_history[0]) + 34'(xy_history[1]) + 34'(xy_history[2]) + 34'(xy_history[3]) + 34'(xy_history[4]);
    end

  assign out_valid = valid[LATENCY];

endmodule
