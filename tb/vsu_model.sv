`timescale 1ns/1ps

package vsu_model_pkg;

  localparam int BINS = 8;
  localparam int BATCH_VERTICES = 512;
  localparam int BATCH_TRIANGLES = 512;
  localparam int ERROR_PRINTS = 20;

  typedef struct {
    bit          is_end;
    int unsigned index [3];
    int unsigned draw;
    int unsigned serial;
  } item_t;

  class vsu_model;

    // SPLIT REGISTERS
    int unsigned split_x [3];
    int unsigned split_y;

    // EXPECTED ITEMS PER BIN
    item_t pending [BINS][$];

    // STREAM STATE
    int unsigned draws_in;
    int unsigned stream_draw;
    bit [BINS-1:0] flagged_seen;
    int unsigned next_number [BINS];
    int unsigned serial;

    // STATISTICS
    longint unsigned triangles_in;
    longint unsigned bin_hits;
    longint unsigned ends_in;
    longint unsigned batches_checked;
    longint unsigned flagged_batches;
    longint unsigned limit_closes;
    longint unsigned vertex_closes;
    longint unsigned triangle_closes;
    longint unsigned header_only;
    longint unsigned duplicate_vertices;
    longint unsigned vertices_out;
    longint unsigned triangles_out;
    int unsigned largest_vertex_count;
    int unsigned errors;
    bit trace;

    function new();
      set_default_splits();
      reset();
      errors = 0;
    endfunction

    function void set_default_splits();
      split_x[0] = 1024;
      split_x[1] = 2048;
      split_x[2] = 3072;
      split_y = 1024;
    endfunction

    // Main reset: everything in flight is lost and numbering restarts.
    function void reset();
      for (int b = 0; b < BINS; b++) begin
        pending[b].delete();
        next_number[b] = 0;
      end
      draws_in = 0;
      stream_draw = 0;
      flagged_seen = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_PRINTS)
        $display("BENCH FAIL: %0.3f ns, model: %s", $realtime, message);
    endfunction

    // BINNING
    function int unsigned column(int unsigned x);
      return int'(x >= split_x[0]) + int'(x >= split_x[1]) + int'(x >= split_x[2]);
    endfunction

    function int unsigned row(int unsigned y);
      return int'(y >= split_y);
    endfunction

    function bit [BINS-1:0] bin_mask(int unsigned x_min, int unsigned y_min,
                                     int unsigned x_max, int unsigned y_max);
      int unsigned column_low = column(x_min);
      int unsigned column_high = column(x_max);
      int unsigned row_low = row(y_min);
      int unsigned row_high = row(y_max);
      bit [BINS-1:0] mask = '0;
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 2; r++) begin
          bit column_hit = (c == column_low) || (column_low < c && c <= column_high);
          bit row_hit = (r == row_low) || (row_low < r && r <= row_high);
          if (column_hit && row_hit)
            mask[c + 4*r] = 1'b1;
        end
      return mask;
    endfunction

    function bit [BINS-1:0] slot_mask(logic [191:0] slot);
      return bin_mask(slot[111:96], slot[127:112], slot[143:128], slot[159:144]);
    endfunction

    // INPUT SIDE
    // Called once per accepted beat, slot 0 first.
    function void accept_beat(logic [383:0] data);
      for (int s = 0; s < 2; s++) begin
        logic [191:0] slot = data[192*s +: 192];
        if (slot[160]) begin
          bit [BINS-1:0] mask = slot_mask(slot);
          item_t item;
          item.is_end = 0;
          item.index[0] = slot[31:0];
          item.index[1] = slot[63:32];
          item.index[2] = slot[95:64];
          item.draw = draws_in;
          item.serial = serial++;
          triangles_in++;
          for (int b = 0; b < BINS; b++)
            if (mask[b]) begin
              pending[b].push_back(item);
              bin_hits++;
            end
        end
        if (slot[161]) begin
          item_t item;
          item.is_end = 1;
          item.index = '{0, 0, 0};
          item.draw = draws_in;
          item.serial = serial++;
          for (int b = 0; b < BINS; b++)
            pending[b].push_back(item);
          draws_in++;
          ends_in++;
        end
      end
    endfunction

    // OUTPUT SIDE
    function void check_batch(logic [255:0] beats [$]);
      logic [255:0] header = beats[0];
      int unsigned bin = header[2:0];
      int unsigned number = header[23:8];
      int unsigned vertices = header[33:24];
      int unsigned triangles = header[43:34];
      bit flag = header[44];
      int unsigned vertex_beats = (vertices + 7) / 8;
      int unsigned triangle_beats = (triangles + 7) / 8;
      int unsigned vertex_list [$];
      bit slot_seen [BATCH_VERTICES];
      int unsigned slots_seen = 0;
      string where;

      batches_checked++;
      vertices_out += header[33:24];
      triangles_out += header[43:34];
      where = $sformatf("bin %0d batch %0d (V %0d, T %0d, end %0d)", bin, number, vertices, triangles, flag);
      if (trace)
        $display("%0.3f ns: %s, stream draw %0d, next item of draw %0d", $realtime, where, stream_draw,
                 pending[bin].size() != 0 ? pending[bin][0].draw : -1);

      // Header fields
      if (header[7:3] != 0 || header[255:45] != 0)
        fail($sformatf("%s: reserved header bits set, header %h", where, header));
      if (number != next_number[bin])
        fail($sformatf("%s: batch number %0d expected", where, next_number[bin]));
      next_number[bin] = (number + 1) % 65536;
      if (vertices > BATCH_VERTICES || triangles > BATCH_TRIANGLES) begin
        fail($sformatf("%s: count above the batch limit", where));
        return;
      end
      if (beats.size() != 1 + vertex_beats + triangle_beats) begin
        fail($sformatf("%s: %0d beats received, %0d expected", where, beats.size(), 1 + vertex_beats + triangle_beats));
        return;
      end
      if (!flag && triangles != BATCH_TRIANGLES && vertices < BATCH_VERTICES - 2)
        fail($sformatf("%s: unflagged batch closed below both limits", where));
      if (vertices == 0 && triangles == 0) begin
        header_only++;
        if (!flag)
          fail($sformatf("%s: empty batch without the end flag", where));
      end
      if (vertices > largest_vertex_count)
        largest_vertex_count = vertices;

      // Vertex beats
      for (int i = 0; i < vertex_beats * 8; i++) begin
        logic [31:0] lane = beats[1 + i/8][32*(i%8) +: 32];
        if (i < vertices)
          vertex_list.push_back(lane);
        else if (lane != 0)
          fail($sformatf("%s: unused vertex lane %0d is %h", where, i, lane));
      end
      for (int i = 0; i < BATCH_VERTICES; i++)
        slot_seen[i] = 0;

      // Triangle beats
      for (int j = 0; j < triangle_beats * 8; j++) begin
        logic [31:0] lane = beats[1 + vertex_beats + j/8][32*(j%8) +: 32];
        int unsigned slots [3];
        item_t expected;
        if (j >= triangles) begin
          if (lane != 0)
            fail($sformatf("%s: unused triangle lane %0d is %h", where, j, lane));
          continue;
        end
        if (lane[31:27] != 0)
          fail($sformatf("%s: triangle %0d has reserved bits set (%h)", where, j, lane));
        slots[0] = lane[8:0];
        slots[1] = lane[17:9];
        slots[2] = lane[26:18];
        if (pending[bin].size() == 0) begin
          fail($sformatf("%s: triangle %0d was never sent to this bin", where, j));
          return;
        end
        expected = pending[bin].pop_front();
        if (expected.is_end) begin
          fail($sformatf("%s: triangle %0d found where the end of draw %0d was due", where, j, expected.draw));
          return;
        end
        if (expected.draw != stream_draw)
          fail($sformatf("%s: triangle %0d belongs to draw %0d, but draw %0d has not ended on the stream",
                         where, j, expected.draw, stream_draw));
        for (int k = 0; k < 3; k++) begin
          if (slots[k] >= vertices) begin
            fail($sformatf("%s: triangle %0d slot %0d is %0d", where, j, k, slots[k]));
            return;
          end
          if (vertex_list[slots[k]] != expected.index[k])
            fail($sformatf("%s: triangle %0d (input %0d) vertex %0d reads %h, %h expected",
                           where, j, expected.serial, k, vertex_list[slots[k]], expected.index[k]));
          // Misses take slots in order of triangles and of index0, index1, index2
          if (!slot_seen[slots[k]]) begin
            if (slots[k] != slots_seen)
              fail($sformatf("%s: triangle %0d vertex %0d takes slot %0d, next new slot is %0d",
                             where, j, k, slots[k], slots_seen));
            slot_seen[slots[k]] = 1;
            slots_seen++;
          end
        end
      end
      if (slots_seen != vertices)
        fail($sformatf("%s: %0d vertex slots used by no triangle", where, vertices - slots_seen));
      duplicate_vertices += vertices - distinct_count(vertex_list);

      // Closing item
      if (flag) begin
        flagged_batches++;
        if (pending[bin].size() == 0 || !pending[bin][0].is_end) begin
          fail($sformatf("%s: end flag without an end of draw due in this bin", where));
          return;
        end
        if (flagged_seen[bin])
          fail($sformatf("%s: second flagged batch of draw %0d", where, stream_draw));
        void'(pending[bin].pop_front());
        flagged_seen[bin] = 1;
        if (&flagged_seen) begin
          flagged_seen = '0;
          stream_draw++;
        end
      end else begin
        limit_closes++;
        if (triangles == BATCH_TRIANGLES)
          triangle_closes++;
        else
          vertex_closes++;
        if (flagged_seen[bin])
          fail($sformatf("%s: batch of draw %0d before every bin ended draw %0d", where, stream_draw + 1, stream_draw));
        if (pending[bin].size() == 0 || pending[bin][0].is_end)
          fail($sformatf("%s: closed on a limit with no triangle after it", where));
      end
    endfunction

    function int unsigned distinct_count(int unsigned values [$]);
      bit seen [int unsigned];
      foreach (values[i])
        seen[values[i]] = 1;
      return seen.num();
    endfunction

    function bit idle();
      for (int b = 0; b < BINS; b++)
        if (pending[b].size() != 0)
          return 0;
      return 1;
    endfunction

    function int unsigned pending_count();
      int unsigned count = 0;
      for (int b = 0; b < BINS; b++)
        count += pending[b].size();
      return count;
    endfunction

    function void report_pending();
      for (int b = 0; b < BINS; b++)
        if (pending[b].size() != 0)
          $display("model: bin %0d still expects %0d items, first is %s of draw %0d (input %0d)",
                   b, pending[b].size(), pending[b][0].is_end ? "end" : "triangle",
                   pending[b][0].draw, pending[b][0].serial);
    endfunction

  endclass

endpackage
