// ============================================================================
// chunk_reference.sv : behavioural model of one chunk's output
// ============================================================================

package chunk_reference;

  timeunit 1ns;
  timeprecision 1ps;

  import compactor_pkg::*;

  typedef logic [PAIR_BITS-1:0] pair_t;

  typedef enum {CHUNK_FILLING, CHUNK_CLOSED, CHUNK_COMPLETE, CHUNK_DROPPED} chunk_state_t;

  class chunk_image;

    // Contents
    int            index;
    pair_t         pairs[$];
    byte unsigned  stream[$];
    int            sizes[BIN_COUNT];
    int            duplicates;

    // Addresses and life
    logic [31:0]   stream_base;
    logic [31:0]   size_base;
    chunk_state_t  state;
    longint        first_edge;
    longint        close_edge;
    longint        first_address_edge;
    longint        complete_edge;

    // Bursts
    int            stream_beats;
    int            stream_bursts;
    bit            stream_issued[];
    bit            size_issued[];
    int            bursts_issued;
    int            bursts_answered;

    function new(int chunk_index);
      index = chunk_index;
      state = CHUNK_FILLING;
      first_address_edge = -1;
      complete_edge = -1;
    endfunction

    function automatic int burst_count();
      return stream_bursts + BIN_COUNT * 2 / 256;
    endfunction

    // Stable sort by bin, duplicate removal and the nibble code
    function automatic void encode();
      logic [ID_BITS-1:0] ids [BIN_COUNT][$];
      int nibbles[$];

      foreach (pairs[i])
        ids[pairs[i][PAIR_BITS-1:ID_BITS]].push_back(pairs[i][ID_BITS-1:0]);

      stream.delete();
      duplicates = 0;
      for (int bin = 0; bin < BIN_COUNT; bin++) begin
        logic [ID_BITS-1:0] previous;
        int count;

        nibbles.delete();
        count = 0;
        foreach (ids[bin][k]) begin
          int value;

          if (count > 0 && ids[bin][k] == previous) begin
            duplicates++;
            continue;
          end
          if (count == 0)
            value = int'(ids[bin][k]) + 1;
          else
            value = int'(ID_BITS'(ids[bin][k] - previous));
          do begin
            int nibble;
            nibble = value & 7;
            value = value >> NIBBLE_DATA_BITS;
            if (value != 0)
              nibble = nibble | 8;
            nibbles.push_back(nibble);
          end while (value != 0);
          previous = ids[bin][k];
          count++;
        end

        if (nibbles.size() % 2 == 1)
          nibbles.push_back(0);
        for (int n = 0; n < nibbles.size(); n += 2)
          stream.push_back(byte'(nibbles[n] | (nibbles[n + 1] << 4)));
        sizes[bin] = nibbles.size() / 2;
      end

      stream_beats  = (stream.size() + 15) / 16;
      stream_bursts = (stream_beats + BURST_BEATS - 1) / BURST_BEATS;
      stream_issued = new[stream_bursts];
      size_issued   = new[BIN_COUNT * 2 / 256];
    endfunction

    // Expected byte of the stream or of the size list
    function automatic byte unsigned size_byte(int offset);
      return (offset % 2 == 0) ? byte'(sizes[offset / 2]) : byte'(sizes[offset / 2] >> 8);
    endfunction

  endclass

endpackage
