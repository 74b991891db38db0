// Chambal-DDP testbench reference

package ddp_tb_pkg;

  import ddp_pkg::*;

  // view store size
  localparam int VIEWS = 64;

  // view register offsets, in register order
  localparam int REG_CHANNELS = 0;
  localparam int REG_GEOMETRY = 1;
  localparam int REG_ORIGIN0 = 2;
  localparam int REG_ORIGIN_STEP = 3;
  localparam int REG_SCALE_NUM = 4;
  localparam int REG_DENOM0 = 5;
  localparam int REG_DENOM_STEP = 6;
  localparam int REG_WEIGHT = 7;

  // coordinate limits
  localparam longint ONE = 64'sd4096;
  localparam longint COORD_MAX = 64'sd1024 * ONE;
  localparam longint SCALE_LIMIT = (64'sd1 << 23) - 1;
  localparam longint SUM_MAX = (64'sd1 << 31) - 1;
  localparam longint SUM_MIN = -(64'sd1 << 31);

  // view register values, samples and prefix sums
  bit [31:0] view_reg [VIEWS][8];
  bit [15:0] view_sample [VIEWS][MAX_CHANNELS];
  longint view_prefix [VIEWS][MAX_CHANNELS + 1];

  function automatic longint signed24(longint value);
    longint low;
    low = value & 64'hFF_FFFF;
    if (low >= (64'sd1 << 23)) begin
      return low - (64'sd1 << 24);
    end
    return low;
  endfunction

  function automatic longint sat32(longint value);
    if (value > SUM_MAX) begin
      return SUM_MAX;
    end
    if (value < SUM_MIN) begin
      return SUM_MIN;
    end
    return value;
  endfunction

  function automatic int channels(int view);
    return int'(view_reg[view][REG_CHANNELS][10:0]);
  endfunction

  function automatic int row_length(int view);
    return int'(view_reg[view][REG_GEOMETRY][25:16]);
  endfunction

  // prefix sums over the channels below N
  function automatic void build_prefix(int view);
    longint sum;
    sum = 0;
    view_prefix[view][0] = 0;
    for (int k = 0; k < MAX_CHANNELS; k++) begin
      if (k < channels(view)) begin
        sum += longint'($signed(view_sample[view][k]));
      end
      view_prefix[view][k + 1] = sum;
    end
  endfunction

  // row parameters
  function automatic longint row_origin(int view, int row);
    longint start;
    longint step;
    start = longint'(view_reg[view][REG_ORIGIN0][23:0]);
    step = longint'(view_reg[view][REG_ORIGIN_STEP][23:0]);
    return signed24(start + longint'(row) * step);
  endfunction

  function automatic longint row_scale(int view, int row);
    longint numerator;
    longint magnitude;
    longint denominator;
    longint quotient;
    numerator = signed24(longint'(view_reg[view][REG_SCALE_NUM][23:0]));
    magnitude = (numerator < 0) ? -numerator : numerator;
    denominator = longint'(view_reg[view][REG_DENOM0][23:0])
                + longint'(row) * longint'(view_reg[view][REG_DENOM_STEP][23:0]);
    denominator = denominator & 64'hFF_FFFF;
    if (denominator == 0) begin
      quotient = SCALE_LIMIT;
    end else begin
      quotient = (magnitude * ONE) / denominator;
      if (quotient > SCALE_LIMIT) begin
        quotient = SCALE_LIMIT;
      end
    end
    return (numerator < 0) ? -quotient : quotient;
  endfunction

  function automatic longint row_weight(int view, int row);
    longint start;
    longint step;
    start = longint'(view_reg[view][REG_WEIGHT][15:0]);
    step = longint'(view_reg[view][REG_WEIGHT][31:16]);
    return (start + longint'(row) * step) & 64'hFFFF;
  endfunction

  // interpolated prefix sum Q at edge e
  function automatic longint edge_sum(int view, longint origin, longint scale, longint e);
    longint u;
    longint k;
    longint f;
    longint a;
    longint c;
    u = origin + e * scale;
    if (u < 0) begin
      u = 0;
    end
    if (u > COORD_MAX) begin
      u = COORD_MAX;
    end
    k = u >>> 12;
    f = u & (ONE - 1);
    if (k < channels(view)) begin
      a = view_prefix[view][k];
      c = view_prefix[view][k + 1];
    end else begin
      a = view_prefix[view][channels(view)];
      c = a;
    end
    return a + (((c - a) * f + 2048) >>> 12);
  endfunction

  // weighted overlap v_j of voxel j
  function automatic longint contribution(int view, int row, longint j);
    longint origin;
    longint scale;
    longint d;
    origin = row_origin(view, row);
    scale = row_scale(view, row);
    d = edge_sum(view, origin, scale, j + 1) - edge_sum(view, origin, scale, j);
    if (scale < 0) begin
      d = -d;
    end
    return (d * row_weight(view, row) + 16384) >>> 15;
  endfunction

  // one voxel through the eight tiles, tile 0 first
  function automatic bit [31:0] voxel_out(int view_of_tile[TILES], int row, longint j, bit [31:0] partial);
    longint sum;
    sum = longint'($signed(partial));
    for (int t = 0; t < TILES; t++) begin
      sum = sat32(sum + contribution(view_of_tile[t], row, j));
    end
    return sum[31:0];
  endfunction

endpackage
