// Tile buffer stimulus

package tbu_stimulus_pkg;
  import tbu_reference_pkg::*;

  typedef enum bit [1:0] {
    REQUEST_OPEN,
    REQUEST_QUAD,
    REQUEST_END
  } request_kind_t;

  typedef struct packed {
    request_kind_t kind;
    tile_set_t set;
    bit [7:0] quad;
    bit [127:0] color;
    bit [15:0] coverage;
    bit [15:0] tag;
  } request_t;

  class tbu_stimulus;

    bit [31:0] palette[8];
    request_t requests[$];
    int overflow_next;

    function new();
      palette = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h01FE_7F80, 32'h8001_7FFE,
                  32'h3C3C_3C3C, 32'hC0A0_8060, 32'h0203_0405, 32'hFDFC_FBFA};
      requests.delete();
      overflow_next = 0;
    endfunction

    // Sets

    function tile_set_t make_set(bit msaa, bit compressed, bit [31:0] base, bit [31:0] clear);
      tile_set_t set;
      set.msaa = msaa;
      set.compressed = compressed;
      set.base = base;
      set.clear = clear;
      return set;
    endfunction

    // Base keeps random low bits, which the register drops
    function tile_set_t random_set(bit msaa, bit compressed);
      return make_set(msaa, compressed, $urandom, $urandom_range(1) == 1 ? palette[$urandom_range(7)] : $urandom);
    endfunction

    function string set_name(tile_set_t set);
      string format;
      if (!set.msaa)
        format = "single sample";
      else if (set.compressed)
        format = "compressed";
      else
        format = "resolved";
      return $sformatf("%s, base 0x%08h, clear 0x%08h", format, {set.base[31:4], 4'h0}, set.clear);
    endfunction

    // Colors and masks

    function bit [3:0] random_mask(int zero_percent, int full_percent);
      int roll = $urandom_range(99);
      if (roll < zero_percent)
        return 4'h0;
      if (roll < zero_percent + full_percent)
        return 4'hF;
      if (roll < zero_percent + full_percent + 25)
        return 4'b0001 << $urandom_range(3);
      return 4'($urandom_range(14, 1));
    endfunction

    function bit [15:0] random_coverage(int zero_percent, int full_percent);
      bit [15:0] coverage;
      for (int p = 0; p < 4; p++)
        coverage[4 * p +: 4] = random_mask(zero_percent, full_percent);
      return coverage;
    endfunction

    function bit [127:0] palette_colors(int palette_size);
      bit [127:0] colors;
      for (int p = 0; p < 4; p++)
        colors[32 * p +: 32] = palette[$urandom_range(palette_size - 1)];
      return colors;
    endfunction

    // Color of one pixel in one layer that no other pixel shares
    function bit [31:0] pixel_color(int quad, int p, int layer);
      return {8'(quad), 8'(16 * layer + p), 8'(8'hA5 ^ quad), 8'(8'h3C + 7 * layer)};
    endfunction

    function bit [127:0] layer_colors(int quad, int layer);
      bit [127:0] colors;
      for (int p = 0; p < 4; p++)
        colors[32 * p +: 32] = pixel_color(quad, p, layer);
      return colors;
    endfunction

    // Requests for the sender

    function void open(tile_set_t set);
      request_t request = '0;
      request.kind = REQUEST_OPEN;
      request.set = set;
      requests.push_back(request);
    endfunction

    function void quad(bit [7:0] address, bit [127:0] colors, bit [15:0] coverage, int tag = 0);
      request_t request = '0;
      request.kind = REQUEST_QUAD;
      request.quad = address;
      request.color = colors;
      request.coverage = coverage;
      request.tag = 16'(tag);
      requests.push_back(request);
    endfunction

    function void close();
      request_t request = '0;
      request.kind = REQUEST_END;
      requests.push_back(request);
    endfunction

    // Random quads on a window of addresses, for overdraw
    function void random_quads(int count, int window, int palette_size, int zero_percent, int full_percent, int tag = 0);
      int start = $urandom_range(255);
      for (int n = 0; n < count; n++)
        quad(8'(start + $urandom_range(window - 1)), palette_colors(palette_size),
             random_coverage(zero_percent, full_percent), tag);
    endfunction

    // Every quad address in raster order, once a pass
    function void raster(int passes, int palette_size, int zero_percent, int full_percent, int tag = 0);
      for (int pass = 0; pass < passes; pass++)
        for (int q = 0; q < QUADS; q++)
          quad(8'(q), palette_colors(palette_size), random_coverage(zero_percent, full_percent), tag);
    endfunction

    // One layer of unique colors on a run of addresses with one mask a pixel
    function void layer(int first, int count, int layer_number, bit [15:0] coverage, int tag = 0);
      for (int q = first; q < first + count; q++)
        quad(8'(q), layer_colors(q, layer_number), coverage, tag);
    endfunction

    // Give one pixel of every quad a third color, which takes every extension entry
    function void extension_layers(int layer_number, int tag = 0);
      for (int q = 0; q < QUADS; q++)
        quad(8'(q), layer_colors(q, layer_number), 16'h1 << (4 * (q % 4)), tag);
      for (int q = 0; q < QUADS; q++)
        quad(8'(q), layer_colors(q, layer_number + 1), 16'h2 << (4 * (q % 4)), tag);
    endfunction

    // Give pixel (q + 1) % 4 of every quad a second color on samples 0 and 1, so that a
    // new color on sample 2 alone must grow it to three colors
    function void overflow_ready(int layer_number, int tag = 0);
      for (int q = 0; q < QUADS; q++)
        quad(8'(q), layer_colors(q, layer_number), 16'h3 << (4 * ((q + 1) % 4)), tag);
      overflow_next = 0;
    endfunction

    // Give that pixel a new color on sample 2 in raster order, which overflows while every
    // entry is held. Two layers take turns, so that the new color never matches.
    function void overflow_quads(int count, int layer_number, int tag = 0);
      for (int k = 0; k < count; k++) begin
        int n = overflow_next++;
        quad(8'(n % QUADS), layer_colors(n % QUADS, layer_number + n / QUADS % 2), 16'h4 << (4 * ((n + 1) % 4)), tag);
      end
    endfunction

  endclass

endpackage
