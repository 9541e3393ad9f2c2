// Reference search, traffic generator and register map for the road finder testbench
package road_finder_tb_pkg;

  // register map
  localparam bit [11:0] ADDR_VERSION        = 12'h000;
  localparam bit [11:0] ADDR_CONFIG         = 12'h004;
  localparam bit [11:0] ADDR_THRESHOLDS     = 12'h010;
  localparam bit [11:0] ADDR_BIN_ENABLE     = 12'h014;
  localparam bit [11:0] ADDR_STATUS         = 12'h020;
  localparam bit [11:0] ADDR_EVENTS         = 12'h030;
  localparam bit [11:0] ADDR_ROADS          = 12'h034;
  localparam bit [11:0] ADDR_HITS           = 12'h038;
  localparam bit [11:0] ADDR_SEEDS          = 12'h03C;
  localparam bit [11:0] ADDR_FETCHES        = 12'h040;
  localparam bit [11:0] ADDR_TAG_ERRORS     = 12'h044;
  localparam bit [11:0] ADDR_L2_QUEUE_ROADS = 12'h048;

  localparam bit [31:0] VERSION_BASE       = 32'h5246_0100;
  localparam bit [31:0] VERSION_REVISION_B = 32'h5246_0110;
  localparam bit [31:0] THRESHOLDS_RESET   = 32'h0606_0606;
  localparam bit [31:0] THRESHOLDS_MASK    = 32'h0F0F_0F0F;
  localparam bit [31:0] BIN_ENABLE_RESET   = 32'h0000_FFFF;
  localparam bit [31:0] BIN_ENABLE_MASK    = 32'h0000_FFFF;
  localparam int        LANES_DEFAULT      = 16;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Words dropped while the planes align after a reset are not counted as tag errors.
  localparam bit ALIGN_DISCARDS_COUNT = 1'b0;

  // floor(((bin - 8) * plane + 4) / 8), which rounds half up and keeps every bin distinct
  function automatic int slope_offset(int bin, int plane);
    int product;
    product = (bin - 8) * plane + 4;
    if (product >= 0)
      return product / 8;
    return -((-product + 7) / 8);
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic bit [31:0] road_word(bit [2:0] tag, bit [3:0] bin, bit [5:0] seed,
                                          bit [1:0] c1, bit [1:0] c2, bit [1:0] c3,
                                          bit [7:0] mask);
    return {1'b0, tag, bin, seed, c1, c2, c3, mask, 4'h0};
  endfunction

  function automatic bit [31:0] end_word(bit [2:0] tag, int count);
    bit [15:0] saturated;
    saturated = (count > 65535) ? 16'hFFFF : 16'(count);
    return {1'b1, tag, 12'h000, saturated};
  endfunction

  function automatic string describe_word(bit [31:0] word);
    if (word[31])
      return $sformatf("%08h (end tag %0d count %0d)", word, word[30:28], word[15:0]);
    return $sformatf("%08h (road tag %0d bin %0d seed %0d path %0d.%0d.%0d mask %02h)", word,
                     word[30:28], word[27:24], word[23:18], word[17:16], word[15:14],
                     word[13:12], word[11:4]);
  endfunction

  // Behavioural search: alignment, tag checks, binning and the coarse-to-fine search
  class road_model;
    bit [15:0] stream[8][$];
    bit [31:0] thresholds = THRESHOLDS_RESET;
    bit [31:0] bin_enable = BIN_ENABLE_RESET;

    bit [31:0] words[$];
    int        event_end_index[$];
    int        events;
    longint    roads;
    longint    hits;
    longint    seeds;
    longint    fetches;
    int        tag_errors;
    int        start_tag;
    // a run that goes on from an earlier one skips the alignment and starts at this tag
    int        continue_tag = -1;

    // closed events per plane, hits as 16-bit words and a close marked by bit 16
    protected bit [16:0] closed[8][$];
    protected bit [63:0] fine[8][64];

    function void clear_streams();
      for (int p = 0; p < 8; p++)
        stream[p].delete();
    endfunction

    function void count_tag_error();
      if (tag_errors < 65535)
        tag_errors++;
    endfunction

    function bit occupied(int plane, int level, int x, int y);
      int shift;
      int size;
      bit [63:0] mask;
      shift = 3 - level;
      size = 1 << shift;
      mask = (size == 64) ? '1 : ((64'd1 << size) - 64'd1);
      mask = mask << (x << shift);
      for (int row = y << shift; row < (y << shift) + size; row++)
        if ((fine[plane][row] & mask) != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // planes of mask whose child tile at this level is occupied
    function bit [7:0] child_planes(int level, bit [7:0] mask, int bin, int seed_x, int seed_y,
                                    int path_x, int path_y);
      bit [7:0] planes;
      int x0;
      planes = '0;
      for (int p = 0; p < 8; p++) begin
        x0 = seed_x + slope_offset(bin, p);
        if (mask[p] && x0 >= 0 && x0 <= 7)
          planes[p] = occupied(p, level, (x0 << level) + path_x, (seed_y << level) + path_y);
      end
      return planes;
    endfunction

    function void search(bit [2:0] tag);
      int seed_x;
      int seed_y;
      int x0;
      int count;
      int event_roads;
      bit [7:0] mask1;
      bit [7:0] mask2;
      bit [7:0] mask3;
      bit [3:0] seed_threshold;
      bit [3:0] threshold1;
      bit [3:0] threshold2;
      bit [3:0] threshold3;
      seed_threshold = thresholds[3:0];
      threshold1 = thresholds[11:8];
      threshold2 = thresholds[19:16];
      threshold3 = thresholds[27:24];
      event_roads = 0;

      for (int bin = 0; bin < 16; bin++) begin
        if (!bin_enable[bin])
          continue;
        for (int seed = 0; seed < 64; seed++) begin
          seed_x = seed % 8;
          seed_y = seed / 8;
          count = 0;
          for (int p = 0; p < 8; p++) begin
            x0 = seed_x + slope_offset(bin, p);
            if (x0 >= 0 && x0 <= 7 && occupied(p, 0, x0, seed_y))
              count++;
          end
          if (count < int'(seed_threshold))
            continue;
          seeds++;

          for (int c1 = 0; c1 < 4; c1++) begin
            mask1 = child_planes(1, 8'hFF, bin, seed_x, seed_y, c1 % 2, c1 / 2);
            if (popcount8(mask1) < int'(threshold1))
              continue;
            fetches++;
            for (int c2 = 0; c2 < 4; c2++) begin
              mask2 = child_planes(2, mask1, bin, seed_x, seed_y,
                                   (c1 % 2) * 2 + c2 % 2, (c1 / 2) * 2 + c2 / 2);
              if (popcount8(mask2) < int'(threshold2))
                continue;
              fetches++;
              for (int c3 = 0; c3 < 4; c3++) begin
                mask3 = child_planes(3, mask2, bin, seed_x, seed_y,
                                     (c1 % 2) * 4 + (c2 % 2) * 2 + c3 % 2,
                                     (c1 / 2) * 4 + (c2 / 2) * 2 + c3 / 2);
                if (popcount8(mask3) < int'(threshold3))
                  continue;
                words.push_back(road_word(tag, 4'(bin), 6'(seed), 2'(c1), 2'(c2), 2'(c3), mask3));
                event_roads++;
                roads++;
              end
            end
          end
        end
      end

      words.push_back(end_word(tag, event_roads));
      event_end_index.push_back(words.size() - 1);
      events++;
    endfunction

    // align on the newest tag seen after a reset
    function void align(output int position[8]);
      int offset;
      int newest_offset;
      bit [2:0] reference_tag;
      reference_tag = stream[0][0][14:12];
      newest_offset = -4;
      for (int p = 0; p < 8; p++) begin
        offset = int'(3'(stream[p][0][14:12] - reference_tag));
        if (offset >= 4)
          offset -= 8;
        if (offset > newest_offset)
          newest_offset = offset;
      end
      start_tag = int'(3'(reference_tag + 3'(newest_offset) + 3'd1));

      for (int p = 0; p < 8; p++) begin
        position[p] = 0;
        while (position[p] < stream[p].size() && stream[p][position[p]][14:12] != 3'(start_tag)) begin
          if (ALIGN_DISCARDS_COUNT)
            count_tag_error();
          position[p]++;
        end
      end
    endfunction

    // Runs every stream from a reset: alignment, tag checks, then one search per event
    // that every plane closed.
    function void run();
      int position[8];
      bit [2:0] expected_tag[8];
      bit [2:0] tag;
      bit [2:0] distance;
      int event_count;
      int index[8];
      bit [16:0] entry;

      words.delete();
      event_end_index.delete();
      events = 0;
      roads = 0;
      hits = 0;
      seeds = 0;
      fetches = 0;
      tag_errors = 0;
      for (int p = 0; p < 8; p++)
        closed[p].delete();

      for (int p = 0; p < 8; p++)
        if (stream[p].size() == 0)
          return;

      if (continue_tag >= 0) begin
        start_tag = continue_tag;
        for (int p = 0; p < 8; p++)
          position[p] = 0;
      end
      else begin
        align(position);
      end
      for (int p = 0; p < 8; p++)
        expected_tag[p] = 3'(start_tag);

      // tag checks per plane
      for (int p = 0; p < 8; p++) begin
        while (position[p] < stream[p].size()) begin
          tag = stream[p][position[p]][14:12];
          distance = tag - expected_tag[p];
          if (distance == 3'd0) begin
            if (stream[p][position[p]][15]) begin
              closed[p].push_back(17'h1_0000);
              expected_tag[p]++;
            end
            else begin
              closed[p].push_back({1'b0, stream[p][position[p]]});
            end
            position[p]++;
          end
          else if (distance >= 3'd4) begin
            count_tag_error();
            position[p]++;
          end
          else begin
            count_tag_error();
            closed[p].push_back(17'h1_0000);
            expected_tag[p]++;
          end
        end
      end

      // events closed in every plane
      event_count = 1 << 30;
      for (int p = 0; p < 8; p++) begin
        int ends;
        ends = 0;
        foreach (closed[p][i])
          if (closed[p][i][16])
            ends++;
        if (ends < event_count)
          event_count = ends;
      end

      for (int p = 0; p < 8; p++)
        index[p] = 0;
      for (int n = 0; n < event_count; n++) begin
        for (int p = 0; p < 8; p++)
          for (int row = 0; row < 64; row++)
            fine[p][row] = '0;
        for (int p = 0; p < 8; p++) begin
          forever begin
            entry = closed[p][index[p]];
            index[p]++;
            if (entry[16])
              break;
            fine[p][entry[11:6]][entry[5:0]] = 1'b1;
            hits++;
          end
        end
        search(3'(start_tag + n));
      end
    endfunction
  endclass

  // Made-up events: template tracks, drifting tracks and noise
  class traffic_generator;
    bit [15:0] plane_words[8][$];
    int noise_max = 12;
    int tracks_max = 3;
    int drift_percent = 25;
    int spread_percent = 10;

    function void add_hit(int plane, int x, int y, bit [2:0] tag);
      if (x < 0 || x > 63 || y < 0 || y > 63)
        return;
      plane_words[plane].push_back({1'b0, tag, 6'(y), 6'(x)});
    endfunction

    function void make_event(bit [2:0] tag);
      int track_count;
      int bin;
      int seed_x;
      int seed_y;
      int fine_x;
      int fine_y;
      int drift;
      int noise;
      int swap_with;
      bit [15:0] held;

      for (int p = 0; p < 8; p++)
        plane_words[p].delete();

      track_count = $urandom_range(tracks_max, 0);
      for (int t = 0; t < track_count; t++) begin
        bin = $urandom_range(15, 0);
        seed_x = $urandom_range(7, 0);
        seed_y = $urandom_range(7, 0);
        fine_x = $urandom_range(7, 0);
        fine_y = $urandom_range(7, 0);
        drift = ($urandom_range(99, 0) < drift_percent) ? 1 : 0;
        for (int p = 0; p < 8; p++) begin
          if ($urandom_range(99, 0) < spread_percent)
            continue;
          add_hit(p, (seed_x + slope_offset(bin, p)) * 8 + fine_x + (drift * p) / 2,
                  seed_y * 8 + fine_y, tag);
          if ($urandom_range(99, 0) < 15)
            add_hit(p, (seed_x + slope_offset(bin, p)) * 8 + fine_x, seed_y * 8 + fine_y, tag);
        end
      end

      for (int p = 0; p < 8; p++) begin
        noise = $urandom_range(noise_max, 0);
        for (int i = 0; i < noise; i++)
          add_hit(p, $urandom_range(63, 0), $urandom_range(63, 0), tag);
        for (int i = plane_words[p].size() - 1; i > 0; i--) begin
          swap_with = $urandom_range(i, 0);
          held = plane_words[p][i];
          plane_words[p][i] = plane_words[p][swap_with];
          plane_words[p][swap_with] = held;
        end
        // address bits of an end-of-event word are ignored
        plane_words[p].push_back({1'b1, tag, 12'($urandom())});
      end
    endfunction
  endclass

endpackage
