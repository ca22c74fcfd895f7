// Compositing lane
module fsc_lane #(
  parameter TAG_W   = 24,
  parameter LATENCY = 10
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  input  wire             in_first,
  input  wire             in_last,
  input  wire [4:0]       in_op,
  input  wire [7:0]       in_opacity,
  input  wire [31:0]      in_src,
  input  wire [TAG_W-1:0] in_tag,
  output wire             out_valid,
  output wire [31:0]      out_rgba,
  output wire [TAG_W-1:0] out_tag
);

  // Operators
  localparam [4:0] OP_CLEAR      = 5'd0;
  localparam [4:0] OP_SRC        = 5'd1;
  localparam [4:0] OP_DST        = 5'd2;
  localparam [4:0] OP_SRC_OVER   = 5'd3;
  localparam [4:0] OP_DST_OVER   = 5'd4;
  localparam [4:0] OP_SRC_IN     = 5'd5;
  localparam [4:0] OP_DST_IN     = 5'd6;
  localparam [4:0] OP_SRC_OUT    = 5'd7;
  localparam [4:0] OP_DST_OUT    = 5'd8;
  localparam [4:0] OP_SRC_ATOP   = 5'd9;
  localparam [4:0] OP_DST_ATOP   = 5'd10;
  localparam [4:0] OP_XOR        = 5'd11;
  localparam [4:0] OP_PLUS       = 5'd12;
  localparam [4:0] OP_MULTIPLY   = 5'd16;
  localparam [4:0] OP_SCREEN     = 5'd17;
  localparam [4:0] OP_OVERLAY    = 5'd18;
  localparam [4:0] OP_DARKEN     = 5'd19;
  localparam [4:0] OP_LIGHTEN    = 5'd20;
  localparam [4:0] OP_DODGE      = 5'd21;
  localparam [4:0] OP_BURN       = 5'd22;
  localparam [4:0] OP_HARD_LIGHT = 5'd23;
  localparam [4:0] OP_SOFT_LIGHT = 5'd24;
  localparam [4:0] OP_DIFFERENCE = 5'd25;
  localparam [4:0] OP_EXCLUSION  = 5'd26;
  localparam [4:0] OP_HUE        = 5'd27;
  localparam [4:0] OP_SATURATION = 5'd28;
  localparam [4:0] OP_COLOR      = 5'd29;
  localparam [4:0] OP_LUMINOSITY = 5'd30;

  // Porter-Duff factor codes
  localparam [1:0] FACTOR_ZERO    = 2'd0;
  localparam [1:0] FACTOR_FULL    = 2'd1;
  localparam [1:0] FACTOR_OTHER   = 2'd2;
  localparam [1:0] FACTOR_INVERSE = 2'd3;

  // Luminance weights
  localparam [7:0] WEIGHT_RED   = 8'd77;
  localparam [7:0] WEIGHT_GREEN = 8'd151;
  localparam [7:0] WEIGHT_BLUE  = 8'd28;

  // Output stages beyond the six-cycle loop
  localparam EXTRA_STAGES = LATENCY - 10;

  // Multiply two fractions of 255, rounded to nearest
  function [7:0] mul255;
    input [7:0] a;
    input [7:0] b;
    reg [15:0] t;
    begin
      t = a * b + 16'd128;
      mul255 = (t + (t >> 8)) >> 8;
    end
  endfunction

  // Divide by a reciprocal entry, saturated; a numerator below the denominator keeps the product under 2^16
  function [7:0] divide;
    input [7:0]  numerator;
    input [15:0] recip;
    input [7:0]  denominator;
    reg [15:0] p;
    begin
      p = numerator * recip + 16'd128;
      divide = (denominator != 8'd0 && numerator >= denominator) ? 8'd255 : p[15:8];
    end
  endfunction

  // Saturate a sum to 8 bits
  function [7:0] saturate;
    input [9:0] x;
    begin
      saturate = (x > 10'd255) ? 8'd255 : x[7:0];
    end
  endfunction

  // Luminance of {b, g, r}
  function [7:0] luminance;
    input [23:0] c;
    reg [15:0] sum;
    begin
      sum = WEIGHT_RED * c[7:0] + WEIGHT_GREEN * c[15:8] + WEIGHT_BLUE * c[23:16] + 16'd128;
      luminance = sum[15:8];
    end
  endfunction

  // Rank channels from the order flags {r>=g, r>=b, g>=b} as {max, mid, min}
  function [5:0] rank;
    input [2:0] order;
    reg [1:0] top;
    reg [1:0] bottom;
    begin
      if (order[2] && order[1])
        top = 2'd0;
      else if (!order[2] && order[0])
        top = 2'd1;
      else
        top = 2'd2;
      if (order[1] && order[0])
        bottom = 2'd2;
      else if (order[2] && !order[0])
        bottom = 2'd1;
      else
        bottom = 2'd0;
      rank = {top, 2'd3 - top - bottom, bottom};
    end
  endfunction

  // Pick the channel at a position
  function [7:0] channel;
    input [23:0] c;
    input [1:0]  position;
    begin
      case (position)
        2'd0:    channel = c[7:0];
        2'd1:    channel = c[15:8];
        default: channel = c[23:16];
      endcase
    end
  endfunction

  // Pick the distance between two positions from {|g-b|, |r-b|, |r-g|}
  function [7:0] distance;
    input [23:0] d;
    input [1:0]  first;
    input [1:0]  second;
    begin
      if (first != 2'd2 && second != 2'd2)
        distance = d[23:16];
      else if (first != 2'd1 && second != 2'd1)
        distance = d[15:8];
      else
        distance = d[7:0];
    end
  endfunction

  // Decode a channel position
  function [2:0] onehot;
    input [1:0] position;
    begin
      onehot = {position == 2'd2, position == 2'd1, position == 2'd0};
    end
  endfunction

  // Pick the distance of the two channels other than a one-hot channel
  function [7:0] pick;
    input [23:0] d;
    input [2:0]  excluded;
    begin
      pick = ({8{excluded[0]}} & d[7:0]) | ({8{excluded[1]}} & d[15:8]) | ({8{excluded[2]}} & d[23:16]);
    end
  endfunction

  // Weight a value by the luminance weight of a channel
  function [15:0] weighted;
    input [7:0] value;
    input [1:0] position;
    begin
      case (position)
        2'd0:    weighted = WEIGHT_RED * value;
        2'd1:    weighted = WEIGHT_GREEN * value;
        default: weighted = WEIGHT_BLUE * value;
      endcase
    end
  endfunction

  genvar ch;

  // Input registers
  reg        p0_valid;
  reg        p0_first;
  reg        p0_last;
  reg [4:0]  p0_op;
  reg [7:0]  p0_opacity;
  reg [31:0] p0_src;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_first <= 1'b0;
      p0_last  <= 1'b0;
    end else begin
      p0_valid <= in_valid;
      p0_first <= in_first;
      p0_last  <= in_last;
    end
  end

  always @(posedge clk) begin
    p0_op      <= in_op;
    p0_opacity <= in_opacity;
    p0_src     <= in_src;
  end

  // Tag delay line
  reg [TAG_W-1:0] tag_delay [0:LATENCY-1];
  integer stage;

  always @(posedge clk) begin
    tag_delay[0] <= in_tag;
    for (stage = 1; stage < LATENCY; stage = stage + 1)
      tag_delay[stage] <= tag_delay[stage-1];
  end

  assign out_tag = tag_delay[LATENCY-1];

  // Pre-loop 1: opacity
  // Map a bubble to dst so that the backdrop passes, and ops 13 to 15 and 31 to src_over
  wire       p0_over_alias = (p0_op == 5'd13) || (p0_op == 5'd14) || (p0_op == 5'd15) || (p0_op == 5'd31);
  wire [4:0] p0_effective_op = !p0_valid ? OP_DST : (p0_over_alias ? OP_SRC_OVER : p0_op);

  reg        p1_first;
  reg        p1_done;
  reg [4:0]  p1_op;
  reg [7:0]  p1_alpha;
  reg [23:0] p1_color;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_first <= 1'b0;
      p1_done  <= 1'b0;
    end else begin
      p1_first <= p0_first;
      p1_done  <= p0_valid && p0_last;
    end
  end

  always @(posedge clk) begin
    p1_op          <= p0_effective_op;
    p1_alpha       <= mul255(p0_src[7:0], p0_opacity);
    p1_color[7:0]  <= mul255(p0_src[31:24], p0_opacity);
    p1_color[15:8] <= mul255(p0_src[23:16], p0_opacity);
    p1_color[23:16] <= mul255(p0_src[15:8], p0_opacity);
  end

  // Pre-loop 2: unpremultiplied source
  wire [15:0] p1_alpha_recip;

  fsc_lane_reciprocal u_source_recip (
    .index (p1_alpha),
    .value (p1_alpha_recip)
  );

  reg        p2_first;
  reg        p2_done;
  reg [4:0]  p2_op;
  reg [7:0]  p2_alpha;
  reg [23:0] p2_color;
  reg [23:0] p2_straight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_first <= 1'b0;
      p2_done  <= 1'b0;
    end else begin
      p2_first <= p1_first;
      p2_done  <= p1_done;
    end
  end

  always @(posedge clk) begin
    p2_op    <= p1_op;
    p2_alpha <= p1_alpha;
    p2_color <= p1_color;
  end

  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_source_straight
      always @(posedge clk)
        p2_straight[8*ch +: 8] <= divide(p1_color[8*ch +: 8], p1_alpha_recip, p1_alpha);
    end
  endgenerate

  // Pre-loop 3: source terms for the blend modes
  wire [7:0] p2_red   = p2_straight[7:0];
  wire [7:0] p2_green = p2_straight[15:8];
  wire [7:0] p2_blue  = p2_straight[23:16];

  wire [2:0] p2_order = {p2_red >= p2_green, p2_red >= p2_blue, p2_green >= p2_blue};
  wire [5:0] p2_rank  = rank(p2_order);

  wire [23:0] p2_distances;
  assign p2_distances[7:0]   = (p2_green >= p2_blue) ? p2_green - p2_blue : p2_blue - p2_green;
  assign p2_distances[15:8]  = (p2_red >= p2_blue) ? p2_red - p2_blue : p2_blue - p2_red;
  assign p2_distances[23:16] = (p2_red >= p2_green) ? p2_red - p2_green : p2_green - p2_red;

  wire [7:0] p2_luma       = luminance(p2_straight);
  wire [7:0] p2_saturation = distance(p2_distances, p2_rank[5:4], p2_rank[1:0]);
  wire [7:0] p2_span       = distance(p2_distances, p2_rank[3:2], p2_rank[1:0]);
  wire [7:0] p2_below      = p2_luma - channel(p2_straight, p2_rank[1:0]);
  wire [7:0] p2_above      = channel(p2_straight, p2_rank[5:4]) - p2_luma;

  wire p2_dodge = (p2_op == OP_DODGE);
  wire p2_burn  = (p2_op == OP_BURN);

  // Select the second multiplier operand of the separable blend per channel
  reg [7:0] p2_operand [0:2];
  integer   lane_channel;

  always @(*) begin
    for (lane_channel = 0; lane_channel < 3; lane_channel = lane_channel + 1) begin
      case (p2_op)
        OP_HARD_LIGHT: p2_operand[lane_channel] = {p2_straight[8*lane_channel +: 7], p2_straight[8*lane_channel+7]};
        OP_SOFT_LIGHT: p2_operand[lane_channel] = {p2_straight[8*lane_channel +: 7] ^ {7{~p2_straight[8*lane_channel+7]}}, 1'b1};
        default:       p2_operand[lane_channel] = p2_straight[8*lane_channel +: 8];
      endcase
    end
  end

  // Look up dodge and burn reciprocals for green and blue here; red uses the loop table
  wire [15:0] p2_table_green;
  wire [15:0] p2_table_blue;

  fsc_lane_reciprocal u_green_recip (
    .index (p2_dodge ? ~p2_green : p2_green),
    .value (p2_table_green)
  );

  fsc_lane_reciprocal u_blue_recip (
    .index (p2_dodge ? ~p2_blue : p2_blue),
    .value (p2_table_blue)
  );

  // Decode Porter-Duff factors as {color Fa, color Fb, alpha Fa, alpha Fb}
  reg [7:0] p2_factors;

  always @(*) begin
    case (p2_op)
      OP_CLEAR:    p2_factors = {FACTOR_ZERO,    FACTOR_ZERO,    FACTOR_ZERO,    FACTOR_ZERO};
      OP_SRC:      p2_factors = {FACTOR_FULL,    FACTOR_ZERO,    FACTOR_FULL,    FACTOR_ZERO};
      OP_DST:      p2_factors = {FACTOR_ZERO,    FACTOR_FULL,    FACTOR_ZERO,    FACTOR_FULL};
      OP_SRC_OVER: p2_factors = {FACTOR_FULL,    FACTOR_INVERSE, FACTOR_FULL,    FACTOR_INVERSE};
      OP_DST_OVER: p2_factors = {FACTOR_INVERSE, FACTOR_FULL,    FACTOR_INVERSE, FACTOR_FULL};
      OP_SRC_IN:   p2_factors = {FACTOR_OTHER,   FACTOR_ZERO,    FACTOR_OTHER,   FACTOR_ZERO};
      OP_DST_IN:   p2_factors = {FACTOR_ZERO,    FACTOR_OTHER,   FACTOR_ZERO,    FACTOR_OTHER};
      OP_SRC_OUT:  p2_factors = {FACTOR_INVERSE, FACTOR_ZERO,    FACTOR_INVERSE, FACTOR_ZERO};
      OP_DST_OUT:  p2_factors = {FACTOR_ZERO,    FACTOR_INVERSE, FACTOR_ZERO,    FACTOR_INVERSE};
      OP_SRC_ATOP: p2_factors = {FACTOR_OTHER,   FACTOR_INVERSE, FACTOR_OTHER,   FACTOR_INVERSE};
      OP_DST_ATOP: p2_factors = {FACTOR_INVERSE, FACTOR_OTHER,   FACTOR_INVERSE, FACTOR_OTHER};
      OP_XOR:      p2_factors = {FACTOR_INVERSE, FACTOR_INVERSE, FACTOR_INVERSE, FACTOR_INVERSE};
      OP_PLUS:     p2_factors = {FACTOR_FULL,    FACTOR_FULL,    FACTOR_FULL,    FACTOR_FULL};
      default:     p2_factors = {FACTOR_INVERSE, FACTOR_INVERSE, FACTOR_FULL,    FACTOR_INVERSE};
    endcase
  end

  // Fold the bottom level into the color factors, since its backdrop is zero
  reg [1:0] p2_source_code;
  reg [7:0] p2_backdrop_factor;

  always @(*) begin
    case (p2_factors[7:6])
      FACTOR_OTHER:   p2_source_code = p2_first ? FACTOR_ZERO : FACTOR_OTHER;
      FACTOR_INVERSE: p2_source_code = p2_first ? FACTOR_FULL : FACTOR_INVERSE;
      default:        p2_source_code = p2_factors[7:6];
    endcase
    case (p2_factors[5:4])
      FACTOR_ZERO:  p2_backdrop_factor = 8'd0;
      FACTOR_FULL:  p2_backdrop_factor = 8'd255;
      FACTOR_OTHER: p2_backdrop_factor = p2_alpha;
      default:      p2_backdrop_factor = ~p2_alpha;
    endcase
    if (p2_first)
      p2_backdrop_factor = 8'd0;
  end

  reg        p3_first;
  reg        p3_done;
  reg [4:0]  p3_op;
  reg        p3_blend;
  reg [1:0]  p3_source_code;
  reg [7:0]  p3_backdrop_factor;
  reg [3:0]  p3_alpha_factors;
  reg [7:0]  p3_alpha;
  reg [23:0] p3_color;
  reg [23:0] p3_straight;
  reg [5:0]  p3_rank;
  reg [7:0]  p3_luma;
  reg [7:0]  p3_saturation;
  reg [7:0]  p3_span;
  reg [7:0]  p3_below;
  reg [7:0]  p3_above;
  reg [7:0]  p3_red_operand;
  reg [7:0]  p3_red_index;
  reg [15:0] p3_green_weight;
  reg [15:0] p3_blue_weight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_first <= 1'b0;
      p3_done  <= 1'b0;
    end else begin
      p3_first <= p2_first;
      p3_done  <= p2_done;
    end
  end

  always @(posedge clk) begin
    p3_op           <= p2_op;
    p3_blend        <= (p2_op >= OP_MULTIPLY) && (p2_op <= OP_LUMINOSITY);
    p3_source_code  <= p2_source_code;
    p3_backdrop_factor <= p2_backdrop_factor;
    p3_alpha_factors <= p2_factors[3:0];
    p3_alpha        <= p2_alpha;
    p3_color        <= p2_color;
    p3_straight     <= p2_straight;
    p3_rank         <= p2_rank;
    p3_luma         <= p2_luma;
    p3_saturation   <= p2_saturation;
    p3_span         <= p2_span;
    p3_below        <= p2_below;
    p3_above        <= p2_above;
    p3_red_operand  <= p2_operand[0];
    p3_red_index    <= p2_dodge ? ~p2_red : (p2_burn ? p2_red : p2_saturation);
    p3_green_weight <= (p2_dodge || p2_burn) ? p2_table_green : {8'd0, p2_operand[1]};
    p3_blue_weight  <= (p2_dodge || p2_burn) ? p2_table_blue : {8'd0, p2_operand[2]};
  end

  // Loop 1: backdrop unpremultiply and Porter-Duff terms
  reg [23:0] backdrop_color;
  reg [7:0]  backdrop_alpha;
  reg [15:0] backdrop_recip;

  // Clear only the divider inputs and the alpha for a bottom level. The folded factors already clear its terms.
  wire [7:0]  l0_alpha = p3_first ? 8'd0 : backdrop_alpha;
  wire [15:0] l0_recip = p3_first ? 16'd0 : backdrop_recip;

  wire [7:0] l0_both_alpha = mul255(p3_alpha, l0_alpha);

  // Multiply by the inverted alpha for an inverse factor, since mul255(x, 255 - y) equals x - mul255(x, y) exactly
  reg [7:0] l0_source_factor;

  always @(*) begin
    case (p3_source_code)
      FACTOR_ZERO:  l0_source_factor = 8'd0;
      FACTOR_FULL:  l0_source_factor = 8'd255;
      FACTOR_OTHER: l0_source_factor = backdrop_alpha;
      default:      l0_source_factor = ~backdrop_alpha;
    endcase
  end

  wire [23:0] l0_straight;
  wire [23:0] l0_source_terms;
  wire [23:0] l0_backdrop_terms;

  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_backdrop
      wire [7:0] source   = p3_color[8*ch +: 8];
      wire [7:0] backdrop = backdrop_color[8*ch +: 8];

      assign l0_straight[8*ch +: 8]       = divide(backdrop, l0_recip, l0_alpha);
      assign l0_source_terms[8*ch +: 8]   = mul255(source, l0_source_factor);
      assign l0_backdrop_terms[8*ch +: 8] = mul255(backdrop, p3_backdrop_factor);
    end
  endgenerate

  wire [7:0] l0_red   = l0_straight[7:0];
  wire [7:0] l0_green = l0_straight[15:8];
  wire [7:0] l0_blue  = l0_straight[23:16];

  wire [23:0] l0_distances;
  assign l0_distances[7:0]   = (l0_green >= l0_blue) ? l0_green - l0_blue : l0_blue - l0_green;
  assign l0_distances[15:8]  = (l0_red >= l0_blue) ? l0_red - l0_blue : l0_blue - l0_red;
  assign l0_distances[23:16] = (l0_red >= l0_green) ? l0_red - l0_green : l0_green - l0_red;

  wire [5:0] l0_backdrop_rank = rank({l0_red >= l0_green, l0_red >= l0_blue, l0_green >= l0_blue});

  reg        l1_done;
  reg [4:0]  l1_op;
  reg        l1_blend;
  reg [7:0]  l1_both_alpha;
  reg [7:0]  l1_source_alpha;
  reg [7:0]  l1_backdrop_alpha;
  reg [3:0]  l1_alpha_factors;
  reg [23:0] l1_source_terms;
  reg [23:0] l1_backdrop_terms;
  reg [23:0] l1_backdrop;
  reg [5:0]  l1_backdrop_rank;
  reg [2:0]  l1_backdrop_max;
  reg [2:0]  l1_backdrop_mid;
  reg [23:0] l1_distances;
  reg [23:0] l1_source;
  reg [5:0]  l1_source_rank;
  reg [7:0]  l1_luma;
  reg [7:0]  l1_saturation;
  reg [7:0]  l1_span;
  reg [7:0]  l1_below;
  reg [7:0]  l1_above;
  reg [7:0]  l1_red_operand;
  reg [7:0]  l1_red_index;
  reg [15:0] l1_green_weight;
  reg [15:0] l1_blue_weight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l1_done <= 1'b0;
    else
      l1_done <= p3_done;
  end

  always @(posedge clk) begin
    l1_op             <= p3_op;
    l1_blend          <= p3_blend;
    l1_both_alpha     <= l0_both_alpha;
    l1_source_alpha   <= p3_alpha;
    l1_backdrop_alpha <= l0_alpha;
    l1_alpha_factors  <= p3_alpha_factors;
    l1_source_terms   <= l0_source_terms;
    l1_backdrop_terms <= l0_backdrop_terms;
    l1_backdrop       <= l0_straight;
    l1_backdrop_rank  <= l0_backdrop_rank;
    l1_backdrop_max   <= onehot(l0_backdrop_rank[5:4]);
    l1_backdrop_mid   <= onehot(l0_backdrop_rank[3:2]);
    l1_distances      <= l0_distances;
    l1_source         <= p3_straight;
    l1_source_rank    <= p3_rank;
    l1_luma           <= p3_luma;
    l1_saturation     <= p3_saturation;
    l1_span           <= p3_span;
    l1_below          <= p3_below;
    l1_above          <= p3_above;
    l1_red_operand    <= p3_red_operand;
    l1_red_index      <= p3_red_index;
    l1_green_weight   <= p3_green_weight;
    l1_blue_weight    <= p3_blue_weight;
  end

  // Loop 2: backdrop luminance and saturation, first blend product
  wire [7:0] l1_backdrop_luma = luminance(l1_backdrop);
  wire [7:0] l1_backdrop_sat  = pick(l1_distances, l1_backdrop_mid);
  wire [7:0] l1_backdrop_span = pick(l1_distances, l1_backdrop_max);

  wire l1_dodge      = (l1_op == OP_DODGE);
  wire l1_burn       = (l1_op == OP_BURN);
  wire l1_overlay    = (l1_op == OP_OVERLAY);
  wire l1_soft_light = (l1_op == OP_SOFT_LIGHT);
  wire l1_hue        = (l1_op == OP_HUE);
  wire l1_sat_mode   = (l1_op == OP_SATURATION);
  wire l1_red_table  = l1_dodge || l1_burn || l1_hue || l1_sat_mode;
  wire l1_divide     = l1_dodge || l1_burn;

  wire [15:0] l1_red_recip;

  wire [7:0] l1_red_index_final = l1_sat_mode ? l1_backdrop_sat : l1_red_index;

  fsc_lane_reciprocal u_red_recip (
    .index (l1_red_index_final),
    .value (l1_red_recip)
  );

  wire [23:0] l1_product;

  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_blend_product
      wire [7:0]  backdrop = l1_backdrop[8*ch +: 8];
      wire [5:0]  excess;
      reg  [7:0]  operand;
      reg  [15:0] scale_weight;
      reg  [7:0]  denominator;
      reg         division;
      wire [15:0] product;
      wire [15:0] rounded;
      wire [15:0] folded;

      fsc_lane_soft_light u_soft_light (
        .index (backdrop),
        .value (excess)
      );

      always @(*) begin
        if (ch == 0 && l1_sat_mode)
          operand = l1_backdrop_span;
        else if (ch == 0 && l1_hue)
          operand = l1_span;
        else if (l1_burn)
          operand = ~backdrop;
        else if (l1_overlay)
          operand = {backdrop[6:0], backdrop[7]};
        else if (l1_soft_light && l1_source[8*ch+7])
          operand = {2'b00, excess};
        else
          operand = backdrop;
      end

      always @(*) begin
        if (ch == 0) begin
          scale_weight = l1_red_table ? l1_red_recip : {8'd0, l1_red_operand};
          denominator  = l1_red_index_final;
          division     = l1_red_table;
        end else if (ch == 1) begin
          scale_weight = l1_green_weight;
          denominator  = l1_dodge ? ~l1_source[15:8] : l1_source[15:8];
          division     = l1_divide;
        end else begin
          scale_weight = l1_blue_weight;
          denominator  = l1_dodge ? ~l1_source[23:16] : l1_source[23:16];
          division     = l1_divide;
        end
      end

      // Share one product between a rounded fraction product and a reciprocal divide
      assign product = operand * scale_weight;
      assign rounded = product + 16'd128;
      assign folded  = rounded + (division ? 16'd0 : {8'd0, rounded[15:8]});
      assign l1_product[8*ch +: 8] = (division && denominator != 8'd0 && operand >= denominator) ? 8'd255 : folded[15:8];
    end
  endgenerate

  // Add the Porter-Duff terms
  wire [26:0] l1_sum;

  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_terms
      assign l1_sum[9*ch +: 9] = {1'b0, l1_source_terms[8*ch +: 8]} + {1'b0, l1_backdrop_terms[8*ch +: 8]};
    end
  endgenerate

  // Form the result alpha here, since its reciprocal is not looked up before loop 5
  reg [7:0] l1_source_alpha_term;
  reg [7:0] l1_backdrop_alpha_term;

  always @(*) begin
    case (l1_alpha_factors[3:2])
      FACTOR_ZERO:  l1_source_alpha_term = 8'd0;
      FACTOR_FULL:  l1_source_alpha_term = l1_source_alpha;
      FACTOR_OTHER: l1_source_alpha_term = l1_both_alpha;
      default:      l1_source_alpha_term = l1_source_alpha - l1_both_alpha;
    endcase
    case (l1_alpha_factors[1:0])
      FACTOR_ZERO:  l1_backdrop_alpha_term = 8'd0;
      FACTOR_FULL:  l1_backdrop_alpha_term = l1_backdrop_alpha;
      FACTOR_OTHER: l1_backdrop_alpha_term = l1_both_alpha;
      default:      l1_backdrop_alpha_term = l1_backdrop_alpha - l1_both_alpha;
    endcase
  end

  wire [7:0] l1_result_alpha = saturate({2'b00, l1_source_alpha_term} + {2'b00, l1_backdrop_alpha_term});

  // Prepare SetSat: hue keeps the source hue, saturation the backdrop hue
  wire       l1_color_mode = (l1_op == OP_COLOR);
  wire       l1_flat       = l1_hue ? (l1_saturation == 8'd0) : (l1_backdrop_sat == 8'd0);
  wire [7:0] l1_top        = l1_flat ? 8'd0 : (l1_hue ? l1_backdrop_sat : l1_saturation);
  wire [5:0] l1_sat_rank   = l1_hue ? l1_source_rank : l1_backdrop_rank;

  // Weigh the top value now, so that loop 3 only adds the weighted middle value
  wire [15:0] l1_top_weighted = weighted(l1_top, l1_sat_rank[5:4]);
  wire [15:0] l1_ss_base      = l1_top_weighted + 16'd128;
  wire [15:0] l1_ss_room      = {l1_top, 8'd0} - l1_top_weighted + 16'd127;
  wire [7:0]  l1_luma_target  = l1_hue || l1_sat_mode || l1_color_mode ? l1_backdrop_luma : l1_luma;
  wire [17:0] l1_low_bound    = {2'b00, l1_ss_base} - {2'b00, l1_luma_target, 8'd0} - 18'd256;
  wire [17:0] l1_high_bound   = {2'b00, l1_ss_room} + {2'b00, l1_luma_target, 8'd0} - 18'd65536;

  reg        l2_done;
  reg [4:0]  l2_op;
  reg        l2_setsat;
  reg        l2_color_mode;
  reg [7:0]  l2_both_alpha;
  reg [7:0]  l2_result_alpha;
  reg [26:0] l2_sum;
  reg [23:0] l2_backdrop;
  reg [1:0]  l2_backdrop_max;
  reg [1:0]  l2_backdrop_min;
  reg [7:0]  l2_backdrop_luma;
  reg [23:0] l2_product;
  reg [23:0] l2_source;
  reg [7:0]  l2_luma;
  reg [7:0]  l2_luma_target;
  reg [7:0]  l2_below;
  reg [7:0]  l2_above;
  reg [7:0]  l2_top;
  reg [5:0]  l2_sat_rank;
  reg [15:0] l2_ss_base;
  reg [15:0] l2_ss_room;
  reg [17:0] l2_low_bound;
  reg [17:0] l2_high_bound;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l2_done <= 1'b0;
    else
      l2_done <= l1_done;
  end

  // Clear the blend alpha of a Porter-Duff level so that loop 6 needs no select
  always @(posedge clk) begin
    l2_op            <= l1_op;
    l2_setsat        <= l1_hue || l1_sat_mode;
    l2_color_mode    <= l1_color_mode;
    l2_both_alpha    <= l1_blend ? l1_both_alpha : 8'd0;
    l2_result_alpha  <= l1_result_alpha;
    l2_sum           <= l1_sum;
    l2_backdrop      <= l1_backdrop;
    l2_backdrop_max  <= l1_backdrop_rank[5:4];
    l2_backdrop_min  <= l1_backdrop_rank[1:0];
    l2_backdrop_luma <= l1_backdrop_luma;
    l2_product       <= l1_product;
    l2_source        <= l1_source;
    l2_luma          <= l1_luma;
    l2_luma_target   <= l1_luma_target;
    l2_below         <= l1_below;
    l2_above         <= l1_above;
    l2_top           <= l1_top;
    l2_sat_rank      <= l1_sat_rank;
    l2_ss_base       <= l1_ss_base;
    l2_ss_room       <= l1_ss_room;
    l2_low_bound     <= l1_low_bound;
    l2_high_bound    <= l1_high_bound;
  end

  // Loop 3: separable results, SetSat and the SetLum clip test
  wire l2_soft_light = (l2_op == OP_SOFT_LIGHT);

  wire [23:0] l2_separable;
  wire [2:0]  l2_soft_low;

  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_separable
      wire [7:0] b = l2_backdrop[8*ch +: 8];
      wire [7:0] s = l2_source[8*ch +: 8];
      wire [7:0] p = l2_product[8*ch +: 8];
      wire [8:0] b_plus_s = b + s;
      reg  [7:0] value;

      always @(*) begin
        case (l2_op)
          OP_MULTIPLY:   value = p;
          OP_SCREEN:     value = b_plus_s - p;
          OP_OVERLAY:    value = b[7] ? s + {b[6:0], 1'b1} - p : p;
          OP_DARKEN:     value = (b < s) ? b : s;
          OP_LIGHTEN:    value = (b < s) ? s : b;
          OP_DODGE:      value = (b == 8'd0) ? 8'd0 : ((s == 8'd255) ? 8'd255 : p);
          OP_BURN:       value = (b == 8'd255) ? 8'd255 : ((s == 8'd0) ? 8'd0 : ~p);
          OP_HARD_LIGHT: value = s[7] ? b + {s[6:0], 1'b1} - p : p;
          OP_SOFT_LIGHT: value = s[7] ? saturate({2'b00, b} + {2'b00, p}) : b;
          OP_DIFFERENCE: value = (b < s) ? s - b : b - s;
          OP_EXCLUSION:  value = b_plus_s - {p, 1'b0};
          default:       value = b;
        endcase
      end

      assign l2_separable[8*ch +: 8] = value;
      assign l2_soft_low[ch]         = l2_soft_light && !s[7];
    end
  endgenerate

  wire [7:0] l2_middle = mul255(l2_product[7:0], l2_top);

  wire [23:0] l2_ss_triple;

  // Place the top and middle values at their channels; the minimum stays 0
  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : gen_ss_triple
      assign l2_ss_triple[8*ch +: 8] = (l2_sat_rank[5:4] == ch) ? l2_top :
                                       (l2_sat_rank[3:2] == ch) ? l2_middle : 8'd0;
    end
  endgenerate

  // Compute lum, max - lum and both clip tests of the SetSat triple as parallel sums
  wire [15:0] l2_middle_weighted = weighted(l2_middle, l2_sat_rank[3:2]);
  wire [15:0] l2_ss_luma_sum     = l2_ss_base + l2_middle_weighted;
  wire [15:0] l2_ss_above        = l2_ss_room - l2_middle_weighted;
  wire [17:0] l2_ss_low          = l2_low_bound + {2'b00, l2_middle_weighted};
  wire [17:0] l2_ss_high         = l2_high_bound - {2'b00, l2_middle_weighted};

  wire [7:0] l2_backdrop_below = l2_backdrop_luma - channel(l2_backdrop, l2_backdrop_min);
  wire [7:0] l2_backdrop_above = channel(l2_backdrop, l2_backdrop_max) - l2_backdrop_luma;

  reg [23:0] l2_setlum_color;
  reg [7:0]  l2_setlum_luma;
  reg [7:0]  l2_below_sel;
  reg [7:0]  l2_above_sel;
  reg        l2_clip_low;
  reg        l2_clip_high;

  always @(*) begin
    if (l2_setsat) begin
      l2_setlum_color = l2_ss_triple;
      l2_setlum_luma  = l2_ss_luma_sum[15:8];
      l2_below_sel    = l2_ss_luma_sum[15:8];
      l2_above_sel    = l2_ss_above[15:8];
      l2_clip_low     = !l2_ss_low[17];
      l2_clip_high    = !l2_ss_high[17];
    end else if (l2_color_mode) begin
      l2_setlum_color = l2_source;
      l2_setlum_luma  = l2_luma;
      l2_below_sel    = l2_below;
      l2_above_sel    = l2_above;
      l2_clip_low     = l2_luma_target < l2_below;
      l2_clip_high    = ({1'b0, l2_luma_target} + {1'b0, l2_above}) > 9'd255;
    end else begin
      l2_setlum_color = l2_backdrop;
      l2_setlum_luma  = l2_backdrop_luma;
      l2_below_sel    = l2_backdrop_below;
      l2_above_sel    = l2_backdrop_above;
      l2_clip_low     = l2_luma_target < l2_backdrop_below;
      l2_clip_high    = ({1'b0, l2_luma_target} + {1'b0, l2_backdrop_above}) > 9'd255;
    end
  end

  reg        l3_done;
  reg        l3_nonseparable;
  reg [7:0]  l3_both_alpha;
  reg [7:0]  l3_result_alpha;
  reg [26:0] l3_sum;
  reg [23:0] l3_separable;
  reg [23:0] l3_product;
  reg [2:0]  l3_soft_low;
  reg [23:0] l3_setlum_color;
  reg [7:0]  l3_setlum_luma;
  reg [7:0]  l3_luma_target;
  reg [7:0]  l3_below;
  reg [7:0]  l3_above;
  reg        l3_clip_low;
  reg        l3_clip_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l3_done <= 1'b0;
    else
      l3_done <= l2_done;
  end

  always @(posedge clk) begin
    l3_nonseparable <= (l2_op >= OP_HUE) && (l2_op <= OP_LUMINOSITY);
    l3_both_alpha   <= l2_both_alpha;
    l3_result_alpha <= l2_result_alpha;
    l3_sum          <= l2_sum;
    l3_separable    <= l2_separable;
    l3_product      <= l2_product;
    l3_soft_low     <= l2_soft_low;
    l3_setlum_color <= l2_setlum_color;
    l3_setlum_luma  <= l2_setlum_luma;
    l3_luma_target  <= l2_luma_target;
    l3_below        <= l2_below_sel;
    l3_above        <= l2_above_sel;
    l3_clip_low     <= l2_clip_low;
    l3_clip_high    <= l2_clip_high;
  end

  // Loop 4: SetLum clip factor
  wire [15:0] l3_clip_recip;

  fsc_lane_reciprocal u_clip_recip (
    .index (l3_clip_low ? l3_below : l3_above),
    .value (l3_clip_recip)
  );

  // Take the factor without saturation: in either clip case the numerator is below the denominator
  wire [7:0]  l3_numerator = l3_clip_low ? l3_luma_target : ~l3_luma_target;
  wire [15:0] l3_clip_product = l3_numerator * l3_clip_recip + 16'd128;
  wire [7:0]  l3_clip_k    = l3_clip_product[15:8];

  wire [2:0]  l3_negative;
  wire [23:0] l3_unclipped;
  wire [23:0] l3_operand;
  wire [23:0] l3_factor;

  // Select the operands of the loop 5 product here
  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_setlum_offset
      wire [8:0] difference = {1'b0, l3_setlum_color[8*ch +: 8]} - {1'b0, l3_setlum_luma};
      wire [7:0] offset     = difference[8] ? -difference[7:0] : difference[7:0];

      assign l3_negative[ch]          = difference[8];
      assign l3_unclipped[8*ch +: 8]  = l3_luma_target + difference[7:0];
      assign l3_operand[8*ch +: 8]    = l3_nonseparable ? offset : l3_product[8*ch +: 8];
      assign l3_factor[8*ch +: 8]     = l3_nonseparable ? l3_clip_k : ~l3_separable[8*ch +: 8];
    end
  endgenerate

  reg        l4_done;
  reg        l4_nonseparable;
  reg        l4_clip;
  reg [7:0]  l4_luma_target;
  reg [23:0] l4_operand;
  reg [23:0] l4_factor;
  reg [2:0]  l4_negative;
  reg [23:0] l4_unclipped;
  reg [7:0]  l4_both_alpha;
  reg [7:0]  l4_result_alpha;
  reg [26:0] l4_sum;
  reg [23:0] l4_separable;
  reg [2:0]  l4_soft_low;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l4_done <= 1'b0;
    else
      l4_done <= l3_done;
  end

  always @(posedge clk) begin
    l4_nonseparable <= l3_nonseparable;
    l4_clip         <= l3_clip_low || l3_clip_high;
    l4_luma_target  <= l3_luma_target;
    l4_operand      <= l3_operand;
    l4_factor       <= l3_factor;
    l4_negative     <= l3_negative;
    l4_unclipped    <= l3_unclipped;
    l4_both_alpha   <= l3_both_alpha;
    l4_result_alpha <= l3_result_alpha;
    l4_sum          <= l3_sum;
    l4_separable    <= l3_separable;
    l4_soft_low     <= l3_soft_low;
  end

  // Loop 5: clipped SetLum and the low soft-light branch
  wire [23:0] l4_blend_value;

  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_blend_value
      wire [7:0] separable = l4_separable[8*ch +: 8];
      wire [7:0] scaled    = mul255(l4_operand[8*ch +: 8], l4_factor[8*ch +: 8]);
      wire [9:0] raised    = {2'b00, l4_luma_target} + {2'b00, scaled};
      wire [9:0] lowered   = {2'b00, l4_luma_target} - {2'b00, scaled};
      reg  [7:0] value;

      always @(*) begin
        if (l4_nonseparable && !l4_clip)
          value = l4_unclipped[8*ch +: 8];
        else if (l4_nonseparable && !l4_negative[ch])
          value = saturate(raised);
        else if (l4_nonseparable)
          value = lowered[9] ? 8'd0 : lowered[7:0];
        else if (l4_soft_low[ch])
          value = separable - scaled;
        else
          value = separable;
      end

      assign l4_blend_value[8*ch +: 8] = value;
    end
  endgenerate

  // Look up the reciprocal of the new backdrop alpha for the next level of the slot
  wire [15:0] l4_alpha_recip;

  fsc_lane_reciprocal u_backdrop_recip (
    .index (l4_result_alpha),
    .value (l4_alpha_recip)
  );

  reg        l5_done;
  reg [23:0] l5_blend_value;
  reg [7:0]  l5_both_alpha;
  reg [7:0]  l5_result_alpha;
  reg [15:0] l5_result_recip;
  reg [26:0] l5_sum;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l5_done <= 1'b0;
    else
      l5_done <= l4_done;
  end

  always @(posedge clk) begin
    l5_blend_value  <= l4_blend_value;
    l5_both_alpha   <= l4_both_alpha;
    l5_result_alpha <= l4_result_alpha;
    l5_result_recip <= l4_alpha_recip;
    l5_sum          <= l4_sum;
  end

  // Loop 6: source-over compositing of the blend and the new backdrop
  wire [23:0] l5_result_color;

  generate
    for (ch = 0; ch < 3; ch = ch + 1) begin : g_composite
      wire [7:0] blended = mul255(l5_both_alpha, l5_blend_value[8*ch +: 8]);

      assign l5_result_color[8*ch +: 8] = saturate({1'b0, l5_sum[9*ch +: 9]} + {2'b00, blended});
    end
  endgenerate

  reg l6_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l6_done <= 1'b0;
    else
      l6_done <= l5_done;
  end

  always @(posedge clk) begin
    backdrop_color <= l5_result_color;
    backdrop_alpha <= l5_result_alpha;
    backdrop_recip <= l5_result_recip;
  end

  // Output
  wire [31:0] result_rgba = {backdrop_color[7:0], backdrop_color[15:8], backdrop_color[23:16], backdrop_alpha};

  generate
    if (EXTRA_STAGES > 0) begin : g_output_delay
      reg [EXTRA_STAGES-1:0] valid_delay;
      reg [31:0]             rgba_delay [0:EXTRA_STAGES-1];
      integer                index;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid_delay <= {EXTRA_STAGES{1'b0}};
        else
          valid_delay <= {valid_delay, l6_done};
      end

      always @(posedge clk) begin
        rgba_delay[0] <= result_rgba;
        for (index = 1; index < EXTRA_STAGES; index = index + 1)
          rgba_delay[index] <= rgba_delay[index-1];
      end

      assign out_valid = valid_delay[EXTRA_STAGES-1];
      assign out_rgba  = rgba_delay[EXTRA_STAGES-1];
    end else begin : g_output_direct
      assign out_valid = l6_done;
      assign out_rgba  = result_rgba;
    end
  endgenerate

endmodule
