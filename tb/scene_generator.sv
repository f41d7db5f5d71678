// ============================================================================
// scene_generator.sv : pair streams of the test scenes
// ============================================================================

package scene_generator;

  timeunit 1ns;
  timeprecision 1ps;

  import compactor_pkg::*;
  import chunk_reference::pair_t;

  localparam int GRID_TILES = 64;

  function automatic pair_t make_pair(int bin, int id);
    return {BIN_BITS'(bin), ID_BITS'(id)};
  endfunction

  // Reference scene: random rectangles of 1 to 12 tiles
  function automatic void reference_scene(ref pair_t pairs[$], input int count, inout int next_id);
    int shapes_width[$];
    int shapes_height[$];

    for (int width = 1; width <= 12; width++)
      for (int height = 1; width * height <= 12; height++) begin
        shapes_width.push_back(width);
        shapes_height.push_back(height);
      end

    while (pairs.size() < count) begin
      int shape;
      int left;
      int top;

      shape = $urandom_range(shapes_width.size() - 1);
      left  = $urandom_range(GRID_TILES - shapes_width[shape]);
      top   = $urandom_range(GRID_TILES - shapes_height[shape]);
      for (int y = top; y < top + shapes_height[shape]; y++)
        for (int x = left; x < left + shapes_width[shape]; x++)
          if (pairs.size() < count)
            pairs.push_back(make_pair(y * GRID_TILES + x, next_id));
      next_id = (next_id + 1) % (1 << ID_BITS);
    end
  endfunction

  // Uniformly random bins, one ID a pair
  function automatic void uniform_scene(ref pair_t pairs[$], input int count, inout int next_id);
    repeat (count) begin
      pairs.push_back(make_pair($urandom_range(BIN_COUNT - 1), next_id));
      next_id = (next_id + 1) % (1 << ID_BITS);
    end
  endfunction

  // Mesh order: small primitives walking the grid row by row
  function automatic void mesh_scene(ref pair_t pairs[$], input int count, inout int next_id,
                                     inout int cursor);
    while (pairs.size() < count) begin
      int x;
      int y;
      int width;
      int height;

      x = (cursor / 2) % GRID_TILES;
      y = (cursor / 2 / GRID_TILES) % GRID_TILES;
      width  = (x < GRID_TILES - 1) ? $urandom_range(1, 2) : 1;
      height = (y < GRID_TILES - 1) ? $urandom_range(1, 2) : 1;
      for (int row = y; row < y + height; row++)
        for (int column = x; column < x + width; column++)
          if (pairs.size() < count)
            pairs.push_back(make_pair(row * GRID_TILES + column, next_id));
      next_id = (next_id + 1) % (1 << ID_BITS);
      cursor++;
    end
  endfunction

  // Bins in increasing order, eight pairs each
  function automatic void bin_order_scene(ref pair_t pairs[$], input int count, inout int next_id,
                                          inout int next_bin);
    repeat (count / 8) begin
      repeat (8) begin
        pairs.push_back(make_pair(next_bin, next_id));
        next_id = (next_id + 1) % (1 << ID_BITS);
      end
      next_bin = (next_bin + 1) % BIN_COUNT;
    end
  endfunction

endpackage
