package dsr_outcomes;

  import dsr_reference::*;

  // a word that the block sent
  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [63:0] cycle;
  } seen_t;

  // The reference model for one cycle in which a write of START, STACK_PLANES or a geometry
  // register may have landed in the core. The testbench keeps one of these for every landing that
  // the register port still allows, and drops each one that the ports contradict.
  class dsr_outcome extends dsr_model;

    // the latest write of the kind, the camera plane, by tag, before whose cam_first it landed, and
    // the plane that began the latest stack
    logic [7:0] landed_address;
    int landed_before_plane;
    int stack_first_plane;
    bit write_landed;

    // words compared by the time the lanes' credit for row 0 waits for no word
    int release_words;
    seen_t received[$];
    string differences[$];
    int words_checked;
    int values_skipped;

    function new();
      super.new();
      landed_address = ADDR_CONTROL;
      landed_before_plane = -1;
      stack_first_plane = -1;
      write_landed = 1'b1;
      release_words = 0;
      words_checked = 0;
      values_skipped = 0;
    endfunction

    // dsr_model has no copy of its own, so this lists every one of its fields
    function dsr_outcome copy();
      dsr_outcome twin = new();
      twin.registers = registers;
      twin.active = active;
      twin.start_pending = start_pending;
      twin.stack_open = stack_open;
      twin.planes_left = planes_left;
      twin.plane_open = plane_open;
      twin.plane_done = plane_done;
      twin.synchronized = synchronized;
      twin.row = row;
      twin.beat = beat;
      twin.stack_plane = stack_plane;
      twin.lane_plane = lane_plane;
      twin.slab_number = slab_number;
      twin.plane_count = plane_count;
      twin.short_plane_count = short_plane_count;
      twin.dropped_beat_count = dropped_beat_count;
      twin.range_error = range_error;
      twin.frame_error = frame_error;
      twin.pixel = pixel;
      twin.known = known;
      twin.row_written = row_written;
      twin.segment = segment;
      twin.segment_beats = segment_beats;
      twin.expected = expected;
      twin.landed_address = landed_address;
      twin.landed_before_plane = landed_before_plane;
      twin.stack_first_plane = stack_first_plane;
      twin.write_landed = write_landed;
      twin.release_words = release_words;
      twin.received = received;
      twin.differences = differences;
      twin.words_checked = words_checked;
      twin.values_skipped = values_skipped;
      return twin;
    endfunction

    // words sent against the expected stream, one line for each difference
    function void compare();
      seen_t seen;
      word_t want;
      while (received.size() != 0 && expected.size() != 0) begin
        seen = received.pop_front();
        want = expected.pop_front();
        for (int l = 0; l < LANES; l++) begin
          if (!want.known[l]) values_skipped++;
          else if (seen.data[16 * l +: 16] !== want.data[16 * l +: 16])
            differences.push_back($sformatf("slab %0d word %0d lane %0d at cycle %0d: vox_data 0x%04h, expected 0x%04h%s",
                                            want.slab, want.index, l, seen.cycle, seen.data[16 * l +: 16],
                                            want.data[16 * l +: 16], want.zero ? " (row rule)" : ""));
        end
        if (seen.last !== want.last)
          differences.push_back($sformatf("slab %0d word %0d at cycle %0d: vox_last %b, expected %b",
                                          want.slab, want.index, seen.cycle, seen.last, want.last));
        words_checked++;
      end
    endfunction

    function bit drained();
      return expected.size() == 0 && received.size() == 0;
    endfunction

  endclass

endpackage
