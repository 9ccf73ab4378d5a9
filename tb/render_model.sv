// Reference model of the renderer's arithmetic, from segment bits to stripe images.
package render_model;

  // SIZES
  localparam int ROW_WORDS     = 64;
  localparam int STRIPE_ROWS   = 16;
  localparam int STRIPE_WORDS  = 1024;
  localparam int STRIPE_BEATS  = 512;
  localparam int LIST_ENTRIES  = 512;
  localparam int MAX_STRIPES   = 64;
  localparam int CORRECTION_WORDS = 256;

  typedef enum int {
    KEPT,
    DEGENERATE,
    OUTSIDE
  } setup_result_t;

  typedef struct {
    longint x0;
    longint y0;
    longint x1;
    longint y1;
    longint width;
    int     die;
    bit     die_end;
  } segment_t;

  typedef struct {
    longint offset_x;
    longint offset_y;
    longint theta;
    longint pivot_x;
    longint pivot_y;
  } correction_t;

  typedef struct {
    setup_result_t result;
    longint        r_top;
    longint        r_bot;
    longint        c_top;
    longint        m;
    longint        hw;
    longint        cap_lo;
    longint        cap_hi;
    int            bucket;
  } entry_t;

  // INTEGER HELPERS
  // Every value is a 64-bit integer, which holds every intermediate of the formulas without loss.
  function automatic longint floor_div(longint a, longint b);
    longint quotient;
    quotient = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint shift_floor(longint a, int n);
    return floor_div(a, longint'(1) << n);
  endfunction

  function automatic longint isqrt(longint a);
    longint root;
    longint remainder;
    longint place;
    root = 0;
    remainder = a;
    place = longint'(1) << 62;
    while (place > remainder) place = place >> 2;
    while (place != 0) begin
      if (remainder >= root + place) begin
        remainder = remainder - (root + place);
        root = (root >> 1) + place;
      end else begin
        root = root >> 1;
      end
      place = place >> 2;
    end
    return root;
  endfunction

  function automatic longint limit(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint sat16(longint value);
    return limit(value, -32768, 32767);
  endfunction

  function automatic longint sat24(longint value);
    return limit(value, -(longint'(1) << 23), (longint'(1) << 23) - 1);
  endfunction

  function automatic longint clip(longint value);
    return limit(value, 0, 16383);
  endfunction

  // SEGMENT AND CORRECTION FORMATS
  function automatic logic [95:0] encode_segment(longint x0, longint y0, longint x1, longint y1,
                                                 longint width, int die, bit die_end);
    logic [95:0] bits;
    bits = '0;
    bits[15:0]  = x0[15:0];
    bits[31:16] = y0[15:0];
    bits[47:32] = x1[15:0];
    bits[63:48] = y1[15:0];
    bits[75:64] = width[11:0];
    bits[82:76] = die[6:0];
    bits[83]    = die_end;
    return bits;
  endfunction

  function automatic segment_t decode_segment(logic [95:0] bits);
    segment_t segment;
    segment.x0      = longint'($signed(bits[15:0]));
    segment.y0      = longint'($signed(bits[31:16]));
    segment.x1      = longint'($signed(bits[47:32]));
    segment.y1      = longint'($signed(bits[63:48]));
    segment.width   = longint'(bits[75:64]);
    segment.die     = int'(bits[82:76]);
    segment.die_end = bits[83];
    return segment;
  endfunction

  function automatic logic [31:0] correction_word0(longint offset_x, longint offset_y);
    return {offset_y[15:0], offset_x[15:0]};
  endfunction

  function automatic logic [31:0] correction_word1(longint theta, longint pivot_x, longint pivot_y);
    return {pivot_y[9:0], pivot_x[9:0], theta[11:0]};
  endfunction

  function automatic correction_t decode_correction(logic [31:0] word0, logic [31:0] word1);
    correction_t correction;
    correction.offset_x = longint'($signed(word0[15:0]));
    correction.offset_y = longint'($signed(word0[31:16]));
    correction.theta    = longint'($signed(word1[11:0]));
    correction.pivot_x  = longint'(word1[21:12]);
    correction.pivot_y  = longint'(word1[31:22]);
    return correction;
  endfunction

  // CORRECTION MOVE
  function automatic segment_t move_segment(segment_t segment, correction_t correction);
    longint x;
    longint y;
    longint ux;
    longint uy;
    longint moved_x;
    longint moved_y;
    x  = segment.die_end ? segment.x1 : segment.x0;
    y  = segment.die_end ? segment.y1 : segment.y0;
    ux = x - 16 * correction.pivot_x;
    uy = y - 16 * correction.pivot_y;
    moved_x = sat16(x + correction.offset_x - shift_floor(correction.theta * uy, 16));
    moved_y = sat16(y + correction.offset_y + shift_floor(correction.theta * ux, 16));
    if (segment.die_end) begin
      segment.x1 = moved_x;
      segment.y1 = moved_y;
    end else begin
      segment.x0 = moved_x;
      segment.y0 = moved_y;
    end
    return segment;
  endfunction

  // STROKE SETUP
  function automatic entry_t setup_stroke(longint x0, longint y0, longint x1, longint y1,
                                          longint width, int stripes);
    entry_t entry;
    longint xa;
    longint ya;
    longint xb;
    longint yb;
    longint dx;
    longint dy;
    longint adx;
    longint length;
    longint vw;
    longint y_lo;
    longint y_hi;
    longint r_first;
    longint r_last;
    bit     flat;

    entry = '{result: KEPT, default: 0};

    if (y0 > y1 || (y0 == y1 && x0 > x1)) begin
      xa = x1;
      ya = y1;
      xb = x0;
      yb = y0;
    end else begin
      xa = x0;
      ya = y0;
      xb = x1;
      yb = y1;
    end
    dx  = xb - xa;
    dy  = yb - ya;
    adx = (dx < 0) ? -dx : dx;

    if (width == 0 || (dx == 0 && dy == 0)) begin
      entry.result = DEGENERATE;
      return entry;
    end

    length = isqrt(dx * dx + dy * dy);
    flat   = (dy == 0) || (adx >= 1024 * dy);

    entry.m  = flat ? 0 : floor_div(1024 * dx, dy);
    entry.hw = flat ? 65535 : minimum(65535, floor_div(width * length, 2 * dy));

    if (adx > dy) begin
      vw           = floor_div(width * length, 2 * adx);
      y_lo         = ya - vw;
      y_hi         = yb + vw;
      entry.cap_lo = clip(minimum(xa, xb));
      entry.cap_hi = clip(maximum(xa, xb));
    end else begin
      y_lo         = ya;
      y_hi         = yb;
      entry.cap_lo = 0;
      entry.cap_hi = 16383;
    end

    r_first     = floor_div(y_lo + 7, 16);
    r_last      = floor_div(y_hi + 7, 16) - 1;
    entry.r_top = maximum(r_first, 0);
    entry.r_bot = minimum(r_last, 16 * stripes - 1);

    if (entry.r_top > entry.r_bot || entry.cap_lo >= entry.cap_hi) begin
      entry.result = OUTSIDE;
      return entry;
    end

    entry.c_top  = sat24(64 * xa + shift_floor(entry.m * (16 * entry.r_top + 8 - ya), 4));
    entry.bucket = int'(entry.r_top >>> 4);
    return entry;
  endfunction

  // LIST ENTRY
  function automatic logic [111:0] pack_entry(entry_t entry);
    logic [111:0] bits;
    bits = '0;
    bits[9:0]    = entry.r_top[9:0];
    bits[19:10]  = entry.r_bot[9:0];
    bits[43:20]  = entry.c_top[23:0];
    bits[64:44]  = entry.m[20:0];
    bits[80:65]  = entry.hw[15:0];
    bits[94:81]  = entry.cap_lo[13:0];
    bits[108:95] = entry.cap_hi[13:0];
    return bits;
  endfunction

  function automatic entry_t unpack_entry(logic [111:0] bits);
    entry_t entry;
    entry = '{result: KEPT, default: 0};
    entry.r_top  = longint'(bits[9:0]);
    entry.r_bot  = longint'(bits[19:10]);
    entry.c_top  = longint'($signed(bits[43:20]));
    entry.m      = longint'($signed(bits[64:44]));
    entry.hw     = longint'(bits[80:65]);
    entry.cap_lo = longint'(bits[94:81]);
    entry.cap_hi = longint'(bits[108:95]);
    entry.bucket = int'(bits[9:4]);
    return entry;
  endfunction

  // SPANS AND COVERAGE
  function automatic void row_bounds(entry_t entry, longint row, output longint lo, output longint hi);
    longint centre;
    longint cx;
    centre = entry.c_top + entry.m * (row - entry.r_top);
    cx     = shift_floor(centre, 6);
    lo     = maximum(cx - entry.hw, entry.cap_lo);
    hi     = minimum(cx + entry.hw, entry.cap_hi);
  endfunction

  function automatic logic [31:0] span_mask(longint lo, longint hi, int column);
    logic [31:0] mask;
    longint      sample;
    int          count;
    mask = '0;
    for (int pixel = 0; pixel < 16; pixel++) begin
      count = 0;
      for (int point = 1; point <= 3; point++) begin
        sample = 16 * longint'(16 * column + pixel) + 4 * point;
        if (lo <= sample && sample < hi) count++;
      end
      mask[2*pixel+:2] = 2'(count);
    end
    return mask;
  endfunction

  function automatic logic [31:0] merge_word(logic [31:0] word, logic [31:0] span);
    logic [31:0] merged;
    int          sum;
    for (int pixel = 0; pixel < 16; pixel++) begin
      sum = int'(word[2*pixel+:2]) + int'(span[2*pixel+:2]);
      merged[2*pixel+:2] = (sum > 3) ? 2'd3 : 2'(sum);
    end
    return merged;
  endfunction

  // FRAME IMAGE
  // Word (r, c) of stripe k stands at index 1024 k + 64 r + c, so beat b of stripe k carries
  // words 1024 k + 2 b and 1024 k + 2 b + 1.
  class frame_image;
    int          stripes;
    logic [31:0] words[];
    int          spans;
    int          stripe_spans[];

    function new(int stripes);
      this.stripes = stripes;
      words        = new[stripes * STRIPE_WORDS];
      stripe_spans = new[stripes];
      foreach (words[index]) words[index] = '0;
      foreach (stripe_spans[index]) stripe_spans[index] = 0;
      spans = 0;
    endfunction

    function void draw(entry_t entry);
      longint lo;
      longint hi;
      longint first;
      longint last;
      int     index;
      int     stripe;
      if (entry.result != KEPT) return;
      for (longint row = entry.r_top; row <= entry.r_bot; row++) begin
        row_bounds(entry, row, lo, hi);
        if (lo < hi) begin
          first  = shift_floor(lo, 8);
          last   = shift_floor(hi - 1, 8);
          stripe = int'(row) / STRIPE_ROWS;
          for (longint column = first; column <= last; column++) begin
            index                = int'(row) * ROW_WORDS + int'(column);
            words[index]         = merge_word(words[index], span_mask(lo, hi, int'(column)));
            spans                = spans + 1;
            stripe_spans[stripe] = stripe_spans[stripe] + 1;
          end
        end
      end
    endfunction

    function logic [63:0] beat(int stripe, int number);
      int index;
      index = stripe * STRIPE_WORDS + 2 * number;
      return {words[index+1], words[index]};
    endfunction

    function void add(frame_image other);
      foreach (words[index]) words[index] = merge_word(words[index], other.words[index]);
      spans = spans + other.spans;
    endfunction
  endclass

  // SEGMENT STREAM
  // Beats pair by tkeep alone. A beat that ends up in no segment is discarded and counted.
  localparam logic [7:0] KEEP_FIRST  = 8'hFF;
  localparam logic [7:0] KEEP_SECOND = 8'h0F;

  class segment_stream;
    bit          held;
    logic [63:0] held_data;
    bit          frame_open;
    bit          frame_ended;            // the last beat ended the open frame
    int          discarded;
    logic [95:0] segments[$];            // whole segments of the open or last ended frame

    function new();
      clear();
    endfunction

    // A core reset empties fetch
    function void clear();
      held        = 0;
      held_data   = '0;
      frame_open  = 0;
      frame_ended = 0;
      discarded   = 0;
      segments.delete();
    endfunction

    function void take(logic [63:0] data, logic [7:0] keep, logic last);
      frame_ended = 0;
      case (keep)
        KEEP_FIRST: begin
          if (!frame_open) begin
            frame_open = 1;
            segments.delete();
          end
          if (held) discarded++;
          held      = 1;
          held_data = data;
        end
        KEEP_SECOND: begin
          if (held) segments.push_back({data[31:0], held_data});
          else discarded++;
          held = 0;
          if (last && frame_open) begin
            frame_open  = 0;
            frame_ended = 1;
          end
        end
        default: discarded++;
      endcase
    endfunction
  endclass

  // FRAME
  // Segments are taken in stream order. Only the first LIST_ENTRIES reach setup.
  class frame_model;
    int          stripes;
    frame_image  image;
    int          segments;
    int          kept;
    int          degenerate;
    int          outside;
    bit          overflow;
    entry_t      entries[$];

    function new(int stripes);
      this.stripes = stripes;
      image        = new(stripes);
      segments     = 0;
      kept         = 0;
      degenerate   = 0;
      outside      = 0;
      overflow     = 0;
    endfunction

    function entry_t add_segment(logic [95:0] bits, logic [31:0] word0, logic [31:0] word1);
      segment_t segment;
      entry_t   entry;
      segments++;
      entry = '{result: OUTSIDE, default: 0};
      if (segments > LIST_ENTRIES) begin
        overflow = 1;
        return entry;
      end
      segment = move_segment(decode_segment(bits), decode_correction(word0, word1));
      entry   = setup_stroke(segment.x0, segment.y0, segment.x1, segment.y1, segment.width, stripes);
      case (entry.result)
        KEPT: begin
          kept++;
          entries.push_back(entry);
          image.draw(entry);
        end
        DEGENERATE: degenerate++;
        OUTSIDE:    outside++;
      endcase
      return entry;
    endfunction
  endclass

endpackage
