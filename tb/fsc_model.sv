// Humenne-FSC reference model

`timescale 1ns/1ps

package fsc_model_pkg;

  typedef struct {
    int x;
    int dx;
    int stack;
  } edge_entry_t;

  typedef struct {
    bit [31:0] colour;
    int        opacity;
    int        op;
    int        fill;
    bit        last;
  } record_entry_t;

  typedef struct {
    int x;
    int length;
    int stack;
    int depth;
    bit flat;
  } span_t;

  // Pixel arithmetic

  function automatic int mul(int a, int b);
    int t;
    t = a * b + 128;
    return (t + (t >> 8)) >> 8;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int clamp_byte(int v);
    return (v < 0) ? 0 : (v > 255) ? 255 : v;
  endfunction

  function automatic int reciprocal(int v);
    if (v <= 0 || v > 255) begin
      if (v != 0) $error("fsc_model: reciprocal index %0d out of range", v);
      return 0;
    end
    return (65280 + (v >> 1)) / v;
  endfunction

  function automatic int unpremul(int c, int a);
    if (a == 0) return 0;
    return min_int(255, (c * reciprocal(a) + 128) >> 8);
  endfunction

  function automatic int frac(int n, int d);
    if (d == 0) return 0;
    return min_int(255, (n * reciprocal(d) + 128) >> 8);
  endfunction

  function automatic int lum(int r, int g, int b);
    return (77 * r + 151 * g + 28 * b + 128) >> 8;
  endfunction

  function automatic int isqrt(int v);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= v) root++;
    return root;
  endfunction

  function automatic int soft_light_table(int v);
    if (v <= 63) return (16 * v * v * v - 3060 * v * v + 260100 * v) / 65025;
    return isqrt(255 * v);
  endfunction

  function automatic int screen(int x, int y);
    return x + y - mul(x, y);
  endfunction

  // Separable blend, b = backdrop, s = source, both unpremultiplied
  function automatic int blend_separable(int op, int b, int s);
    case (op)
      16: return mul(b, s);
      17: return screen(b, s);
      18: return (b <= 127) ? mul(s, 2 * b) : screen(s, 2 * b - 255);
      19: return min_int(b, s);
      20: return max_int(b, s);
      21: return (b == 0) ? 0 : (s == 255) ? 255 : frac(b, 255 - s);
      22: return (b == 255) ? 255 : (s == 0) ? 0 : 255 - frac(255 - b, s);
      23: return (s <= 127) ? mul(b, 2 * s) : screen(b, 2 * s - 255);
      24: begin
        if (s <= 127) return clamp_byte(b - mul(mul(255 - 2 * s, b), 255 - b));
        return clamp_byte(b + mul(2 * s - 255, soft_light_table(b) - b));
      end
      25: return (b > s) ? b - s : s - b;
      26: return b + s - 2 * mul(b, s);
      default: begin
        $error("fsc_model: op %0d is not separable", op);
        return 0;
      end
    endcase
  endfunction

  function automatic int saturation(int c[3]);
    return max_int(c[0], max_int(c[1], c[2])) - min_int(c[0], min_int(c[1], c[2]));
  endfunction

  // Order channels by value descending, lower channel index first on ties
  function automatic void set_saturation(input int c[3], input int s, output int result[3]);
    int order[3];
    int swap;
    order = '{0, 1, 2};
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2 - i; j++)
        if (c[order[j + 1]] > c[order[j]]) begin
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
    if (c[order[0]] > c[order[2]]) begin
      result[order[1]] = mul(frac(c[order[1]] - c[order[2]], c[order[0]] - c[order[2]]), s);
      result[order[0]] = s;
      result[order[2]] = 0;
    end else begin
      result = '{0, 0, 0};
    end
  endfunction

  function automatic void set_luminosity(input int c[3], input int l, output int result[3]);
    int shifted[3];
    int delta;
    int lowest;
    int highest;
    int k;
    int distance;
    delta = l - lum(c[0], c[1], c[2]);
    for (int i = 0; i < 3; i++) shifted[i] = c[i] + delta;
    lowest = min_int(shifted[0], min_int(shifted[1], shifted[2]));
    highest = max_int(shifted[0], max_int(shifted[1], shifted[2]));
    if (lowest < 0 || highest > 255) begin
      k = (lowest < 0) ? frac(l, l - lowest) : frac(255 - l, highest - l);
      for (int i = 0; i < 3; i++) begin
        distance = shifted[i] - l;
        if (distance < 0) shifted[i] = l - mul(-distance, k);
        else shifted[i] = l + mul(distance, k);
      end
    end
    for (int i = 0; i < 3; i++) result[i] = clamp_byte(shifted[i]);
  endfunction

  function automatic void blend_nonseparable(input int op, input int b[3], input int s[3], output int result[3]);
    int temp[3];
    case (op)
      27: begin
        set_saturation(s, saturation(b), temp);
        set_luminosity(temp, lum(b[0], b[1], b[2]), result);
      end
      28: begin
        set_saturation(b, saturation(s), temp);
        set_luminosity(temp, lum(b[0], b[1], b[2]), result);
      end
      29: set_luminosity(s, lum(b[0], b[1], b[2]), result);
      default: set_luminosity(b, lum(s[0], s[1], s[2]), result);
    endcase
  endfunction

  // One level: source before opacity, backdrop premultiplied
  function automatic bit [31:0] composite(int op, bit [31:0] source, int opacity, bit [31:0] backdrop);
    int cs[3];
    int cb[3];
    int as_;
    int ab;
    int fa;
    int fb;
    int co[3];
    int ao;
    int source_plain[3];
    int backdrop_plain[3];
    int blended[3];

    as_ = mul(source[7:0], opacity);
    ab = backdrop[7:0];
    for (int i = 0; i < 3; i++) begin
      cs[i] = mul(source[31 - 8 * i -: 8], opacity);
      cb[i] = backdrop[31 - 8 * i -: 8];
    end

    if (op < 16 || op == 31) begin
      case (op)
        0: begin fa = 0; fb = 0; end
        1: begin fa = 255; fb = 0; end
        2: begin fa = 0; fb = 255; end
        4: begin fa = 255 - ab; fb = 255; end
        5: begin fa = ab; fb = 0; end
        6: begin fa = 0; fb = as_; end
        7: begin fa = 255 - ab; fb = 0; end
        8: begin fa = 0; fb = 255 - as_; end
        9: begin fa = ab; fb = 255 - as_; end
        10: begin fa = 255 - ab; fb = as_; end
        11: begin fa = 255 - ab; fb = 255 - as_; end
        12: begin fa = 255; fb = 255; end
        default: begin fa = 255; fb = 255 - as_; end
      endcase
      for (int i = 0; i < 3; i++) co[i] = min_int(255, mul(cs[i], fa) + mul(cb[i], fb));
      ao = min_int(255, mul(as_, fa) + mul(ab, fb));
    end else begin
      for (int i = 0; i < 3; i++) begin
        source_plain[i] = unpremul(cs[i], as_);
        backdrop_plain[i] = unpremul(cb[i], ab);
      end
      if (op <= 26) begin
        for (int i = 0; i < 3; i++) blended[i] = blend_separable(op, backdrop_plain[i], source_plain[i]);
      end else begin
        blend_nonseparable(op, backdrop_plain, source_plain, blended);
      end
      for (int i = 0; i < 3; i++)
        co[i] = min_int(255, mul(255 - ab, cs[i]) + mul(mul(as_, ab), blended[i]) + mul(255 - as_, cb[i]));
      ao = min_int(255, as_ + ab - mul(as_, ab));
    end
    return {co[0][7:0], co[1][7:0], co[2][7:0], ao[7:0]};
  endfunction

  function automatic bit [23:0] over_page(bit [31:0] result, bit [23:0] page);
    bit [23:0] out;
    int channel;
    for (int i = 0; i < 3; i++) begin
      channel = min_int(255, result[31 - 8 * i -: 8] + mul(255 - result[7:0], page[23 - 8 * i -: 8]));
      out[23 - 8 * i -: 8] = channel[7:0];
    end
    return out;
  endfunction

  // Tables, band state and line computation
  class fsc_model;
    edge_entry_t   edges[512];
    record_entry_t records[512];

    int        line_width;
    bit [23:0] page_color;
    int        band_lines;
    int        band_edges;
    bit        ring_active[2];
    bit        ring_half[2];
    bit [31:0] image[2][$];
    int        edges_behind = 0;

    function new();
      for (int i = 0; i < 512; i++) begin
        edges[i] = '{x: 0, dx: 0, stack: 0};
        records[i] = '{colour: 0, opacity: 0, op: 0, fill: 0, last: 1'b1};
      end
    endfunction

    function void write_edge(int address, bit [31:0] word0, bit [31:0] word1);
      edges[address % 512].x = $signed(word0[17:0]);
      edges[address % 512].dx = $signed(word1[31:16]);
      edges[address % 512].stack = word1[8:0];
    endfunction

    function void write_record(int address, bit [31:0] word0, bit [31:0] word1);
      records[address % 512].colour = word0;
      records[address % 512].opacity = word1[15:8];
      records[address % 512].op = word1[7:3];
      records[address % 512].fill = word1[2:1];
      records[address % 512].last = word1[0];
    endfunction

    function int stack_depth(int stack);
      for (int level = 0; level < 16; level++)
        if (records[(stack + level) % 512].last) return level + 1;
      return 16;
    endfunction

    function bit stack_flat(int stack);
      int depth;
      int fill;
      depth = stack_depth(stack);
      for (int level = 0; level < depth; level++) begin
        fill = records[(stack + level) % 512].fill;
        if (fill == 1 || fill == 2) return 0;
      end
      return 1;
    endfunction

    function int row_pixels(int ring);
      return ring_half[ring] ? (line_width + 1) / 2 : line_width;
    endfunction

    // Start a band: clears both image streams
    function void start_band(int lines, int edge_count, bit active0, bit active1, bit half0, bit half1);
      band_lines = lines;
      band_edges = edge_count;
      ring_active = '{active0, active1};
      ring_half = '{half0, half1};
      image[0].delete();
      image[1].delete();
    endfunction

    // Walk the edge table for one line and advance every edge
    function void line_spans(ref span_t spans[$]);
      int position;
      int current;
      int boundary;
      bit [17:0] moved;
      spans.delete();
      position = 0;
      current = 0;
      for (int i = 0; i < band_edges; i++) begin
        boundary = edges[i].x >>> 3;
        if (boundary < 0) boundary = 0;
        if (boundary > line_width) boundary = line_width;
        if (boundary > position) begin
          spans.push_back(make_span(position, boundary - position, current));
          position = boundary;
        end else if (boundary < position) begin
          edges_behind++;
        end
        current = edges[i].stack;
        moved = edges[i].x + edges[i].dx;
        edges[i].x = $signed(moved);
      end
      if (line_width > position) spans.push_back(make_span(position, line_width - position, current));
    endfunction

    function span_t make_span(int x, int length, int stack);
      span_t span;
      span.x = x;
      span.length = length;
      span.stack = stack;
      span.depth = stack_depth(stack);
      span.flat = stack_flat(stack);
      return span;
    endfunction

    function bit [31:0] image_pixel(int ring, int x, int y);
      int index;
      index = y * row_pixels(ring) + (x >> ring_half[ring]);
      if (!ring_active[ring] || index >= image[ring].size()) begin
        $error("fsc_model: image ring %0d has no pixel for x %0d line %0d", ring, x, y);
        return 0;
      end
      return image[ring][index];
    endfunction

    function bit [23:0] pixel(int stack, int x, int y);
      bit [31:0] result;
      bit [31:0] source;
      record_entry_t record;
      int depth;
      depth = stack_depth(stack);
      result = 0;
      for (int level = 0; level < depth; level++) begin
        record = records[(stack + level) % 512];
        if (record.fill == 1 || record.fill == 2) source = image_pixel(record.fill - 1, x, y);
        else source = record.colour;
        result = composite(record.op, source, record.opacity, result);
      end
      return over_page(result, page_color);
    endfunction

    // Compute one line of the band; returns its slot-cycles, d * ceil(L/lanes) summed over spans
    function int compute_line(int y, int lanes, ref bit [23:0] pixels[$], ref span_t spans[$]);
      int cycles;
      line_spans(spans);
      cycles = 0;
      foreach (spans[i]) begin
        cycles += spans[i].depth * ((spans[i].length + lanes - 1) / lanes);
        for (int x = spans[i].x; x < spans[i].x + spans[i].length; x++)
          pixels.push_back(pixel(spans[i].stack, x, y));
      end
      return cycles;
    endfunction
  endclass

endpackage
