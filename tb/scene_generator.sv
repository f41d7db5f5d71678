// ============================================================================
// scene_generator.sv : pair streams of the test scenes
// ============================================================================

package scene_generator;

  timeunit 1ns;
  timeprecision 1ps;

  import compactor_pkg::*;
  import chunk_reference::pair_t;

  localparam int GRID_TILES = 64;

  // ==========================================================================
  // Scene draws
  // ==========================================================================

  // Scenes draw from their own xorshift generator. The simulator's generator
  // is shared by every process of the bench, so the draws taken before a
  // scene depend on process order, which changes between builds, and on the
  // reseed of a gate-level run.
  int unsigned scene_state = 32'h2545_F491;

  function automatic int unsigned scene_draw();
    scene_state ^= scene_state << 13;
    scene_state ^= scene_state >> 17;
    scene_state ^= scene_state << 5;
    return scene_state;
  endfunction

  function automatic void seed_scene(int unsigned seed);
    scene_state = seed ^ 32'h2545_F491;
    if (scene_state == 0)
      scene_state = 32'h2545_F491;
    repeat (8)
      void'(scene_draw());
  endfunction

  // Uniform in low to high, both included
  function automatic int scene_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(scene_draw() % span);
  endfunction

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

      shape = scene_range(0, shapes_width.size() - 1);
      left  = scene_range(0, GRID_TILES - shapes_width[shape]);
      top   = scene_range(0, GRID_TILES - shapes_height[shape]);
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
      pairs.push_back(make_pair(scene_range(0, BIN_COUNT - 1), next_id));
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
      width  = (x < GRID_TILES - 1) ? scene_range(1, 2) : 1;
      height = (y < GRID_TILES - 1) ? scene_range(1, 2) : 1;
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
    bin_run_scene(pairs, count, 8, next_id, next_bin);
  endfunction

  // Bins in increasing order, run pairs each, one ID a pair. The bins go on
  // from next_bin, so that they continue across chunks.
  function automatic void bin_run_scene(ref pair_t pairs[$], input int count, input int run,
                                        inout int next_id, inout int next_bin);
    repeat (count / run) begin
      repeat (run) begin
        pairs.push_back(make_pair(next_bin, next_id));
        next_id = (next_id + 1) % (1 << ID_BITS);
      end
      next_bin = (next_bin + 1) % BIN_COUNT;
    end
  endfunction

  // Every pair of a chunk in one of DENSE_BINS consecutive bins, uniformly,
  // from a base drawn for each chunk; one ID a pair
  localparam int DENSE_BINS = 64;

  function automatic void dense_scene(ref pair_t pairs[$], input int chunk_count, inout int next_id);
    repeat (chunk_count) begin
      int base;
      base = scene_range(0, BIN_COUNT - DENSE_BINS);
      repeat (CHUNK_PAIRS) begin
        pairs.push_back(make_pair(base + scene_range(0, DENSE_BINS - 1), next_id));
        next_id = (next_id + 1) % (1 << ID_BITS);
      end
    end
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Mesh walk: a primitive of 1 to 12 tiles, 1 to 4 tiles wide, whose tiles
  // are the first of its rectangle in raster order. The rectangle is centred
  // on the walk's tile (the left or upper middle tile for an even size) and
  // kept inside the grid. After each primitive the walk steps by -2 to +2
  // tiles each way, and after every WALK_JUMP_PRIMITIVES-th it jumps to a
  // random tile instead. One ID a primitive.
  localparam int WALK_JUMP_PRIMITIVES = 200;

  function automatic void walk_scene(ref pair_t pairs[$], input int count, inout int next_id,
                                     inout int x, inout int y, inout int primitives);
    while (pairs.size() < count) begin
      int tiles;
      int width;
      int height;
      int left;
      int top;
      int taken;

      tiles  = scene_range(1, 12);
      width  = scene_range(1, (tiles < 4) ? tiles : 4);
      height = (tiles + width - 1) / width;
      left   = clamp(x - (width - 1) / 2, 0, GRID_TILES - width);
      top    = clamp(y - (height - 1) / 2, 0, GRID_TILES - height);
      taken  = 0;
      for (int row = top; row < top + height; row++)
        for (int column = left; column < left + width; column++)
          if (taken < tiles && pairs.size() < count) begin
            pairs.push_back(make_pair(row * GRID_TILES + column, next_id));
            taken++;
          end
      next_id = (next_id + 1) % (1 << ID_BITS);

      primitives++;
      if (primitives % WALK_JUMP_PRIMITIVES == 0) begin
        x = scene_range(0, GRID_TILES - 1);
        y = scene_range(0, GRID_TILES - 1);
      end else begin
        x = clamp(x + scene_range(-2, 2), 0, GRID_TILES - 1);
        y = clamp(y + scene_range(-2, 2), 0, GRID_TILES - 1);
      end
    end
  endfunction

  // Every pair in one bin, increasing IDs
  function automatic void single_bin_scene(ref pair_t pairs[$], input int count, input int bin,
                                           inout int next_id);
    repeat (count) begin
      pairs.push_back(make_pair(bin, next_id));
      next_id = (next_id + 1) % (1 << ID_BITS);
    end
  endfunction

  // Full chunk whose first pass swaps the pairs at two positions and leaves
  // every other pair where it is. The low position takes digit 2, the high
  // one digit 0, the pairs between them digit 1, those before digit 0 and
  // those after digit 2. The upper digit is zero, so the second pass moves
  // nothing.
  function automatic void swap_scene(ref pair_t pairs[$], input int low, input int high, inout int next_id);
    for (int position = 0; position < CHUNK_PAIRS; position++) begin
      int digit;
      if (position == low)
        digit = 2;
      else if (position == high)
        digit = 0;
      else if (position < low)
        digit = 0;
      else if (position < high)
        digit = 1;
      else
        digit = 2;
      pairs.push_back(make_pair(digit, next_id));
      next_id = (next_id + 1) % (1 << ID_BITS);
    end
  endfunction

  // Word of a bank read at a rank of a pass, and the rank of a word, because
  // odd banks read downwards
  function automatic int read_word(int bank, int rank);
    return (bank % 2 == 0) ? rank : BANK_PAIRS - 1 - rank;
  endfunction

  // Crowded first pass of a full chunk. The first pairs that every bank reads
  // all go to bank 0. The next two of bank s go alone to the head of bank
  // 1 + (s + shift) % 7, and no later pair of bank s goes to that bank. The
  // upper digit is zero, so the second pass leaves every pair in place.
  // Returns 0 if the layout breaks its own rule.
  function automatic bit crowded_scene(ref pair_t pairs[$], input int crowd, input int shift,
                                       inout int next_id);
    int lone_bank   [BANK_COUNT];
    int rest_rank   [BANK_COUNT];
    int digit_of    [CHUNK_PAIRS];
    int order[$];
    int digit;
    int position;
    bit good;

    // Crowd
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      lone_bank[bank] = 1 + (bank + shift) % (BANK_COUNT - 1);
      rest_rank[bank] = crowd + 2;
      for (int rank = 0; rank < BANK_PAIRS; rank++)
        digit_of[bank * BANK_PAIRS + read_word(bank, rank)] = (rank < crowd) ? 0 : -1;
    end

    // Lone pairs at the head of each bank, then the rest of the other banks,
    // first those whose lone bank is still ahead, the largest remainder first
    digit = 1;
    position = crowd * BANK_COUNT;
    for (int target = 1; target < BANK_COUNT; target++) begin
      for (int bank = 0; bank < BANK_COUNT; bank++)
        if (lone_bank[bank] == target) begin
          digit_of[bank * BANK_PAIRS + read_word(bank, crowd)]     = digit;
          digit_of[bank * BANK_PAIRS + read_word(bank, crowd + 1)] = digit;
          digit++;
          position += 2;
        end
      while (position < (target + 1) * BANK_PAIRS) begin
        int chosen;
        int best;
        chosen = -1;
        best   = 0;
        for (int bank = 0; bank < BANK_COUNT; bank++)
          if (rest_rank[bank] < BANK_PAIRS && lone_bank[bank] != target) begin
            int score;
            score = (BANK_PAIRS - rest_rank[bank]) + (lone_bank[bank] > target ? BANK_PAIRS : 0);
            if (score > best) begin
              best   = score;
              chosen = bank;
            end
          end
        if (chosen < 0)
          return 0;
        while (position < (target + 1) * BANK_PAIRS && rest_rank[chosen] < BANK_PAIRS) begin
          digit_of[chosen * BANK_PAIRS + read_word(chosen, rest_rank[chosen])] = digit;
          rest_rank[chosen]++;
          position++;
        end
        digit++;
      end
    end
    good = digit <= DIGIT_COUNT;

    // Destinations by a stable sort on the digit
    for (int value = 0; value < DIGIT_COUNT; value++)
      foreach (digit_of[index])
        if (digit_of[index] == value)
          order.push_back(index);
    good &= order.size() == CHUNK_PAIRS;
    foreach (order[destination]) begin
      int bank;
      int rank;
      bank = order[destination] / BANK_PAIRS;
      rank = read_word(bank, order[destination] % BANK_PAIRS);
      if (rank == crowd || rank == crowd + 1)
        good &= destination / BANK_PAIRS == lone_bank[bank] && destination % BANK_PAIRS < 2 * BANK_COUNT;
      else if (rank > crowd + 1)
        good &= destination / BANK_PAIRS != lone_bank[bank];
      else
        good &= destination / BANK_PAIRS == 0;
    end

    foreach (digit_of[index]) begin
      pairs.push_back(make_pair(digit_of[index], next_id));
      next_id = (next_id + 1) % (1 << ID_BITS);
    end
    return good;
  endfunction

endpackage
