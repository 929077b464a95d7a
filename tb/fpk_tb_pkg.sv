// Testbench types and the sequential ownership model of the interface
// specification.
package fpk_tb_pkg;

  // port formats
  typedef struct packed {
    bit        tile_start;
    bit [3:0]  coverage;
    bit        buffer;
    bit [4:0]  qy;
    bit [4:0]  qx;
    bit [10:0] age;
  } quad_t;

  typedef struct packed {
    bit [9:0]  tag;
    bit        buffer;
    bit [4:0]  qy;
    bit [4:0]  qx;
    bit [10:0] age;
  } writeback_t;

  typedef struct packed {
    bit        no_live;
    bit [3:0]  pixels;
    bit [10:0] age;
  } kill_t;

  typedef struct packed {
    bit [9:0] tag;
    bit [3:0] pixels;
  } verdict_t;

  // what the model expects at the outputs
  typedef struct {
    kill_t   kill;
    longint  claimer;
    longint  claimer_cycle;
    longint  victim;
    bit      droppable;
    longint  claimer_index;
    bit      late;
  } expected_kill_t;

  typedef struct {
    verdict_t verdict;
    longint   request_cycle;
    longint   quad;
  } expected_verdict_t;

  typedef struct {
    bit [3:0] live;
    longint   serial;
  } outstanding_t;

  function automatic string kill_text(kill_t k);
    return $sformatf("age %0d pixels %b no_live %0d", k.age, k.pixels, k.no_live);
  endfunction

  function automatic string verdict_text(verdict_t v);
    return $sformatf("tag %0d pixels %b", v.tag, v.pixels);
  endfunction

  // Sequential model: owner tags for each buffer, location and pixel, and
  // the live pixels of every outstanding quad. A location here is the
  // tile buffer with the quad's column and row. A tile start removes the
  // tags of its buffer even while quads of that buffer's earlier tiles are
  // outstanding. Those quads keep their live pixels until their writebacks,
  // because no tag names them any more.
  class fpk_reference;

    bit        tag_valid [2][1024][4];
    bit [10:0] tag_age   [2][1024][4];
    outstanding_t outstanding [int unsigned];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (tag_valid[b, l, p]) begin
        tag_valid[b][l][p] = 0;
        tag_age[b][l][p] = 0;
      end
      outstanding.delete();
    endfunction

    static function int unsigned key(bit buffer, bit [4:0] qx, bit [4:0] qy, bit [10:0] age);
      return {buffer, qy, qx, age};
    endfunction

    // Claims one quad and returns its kills in output order.
    function void claim(quad_t q, longint serial, longint cycle, ref expected_kill_t kills[$]);
      int location;
      bit [3:0] grouped;
      location = {q.qy, q.qx};

      // tile start clears the buffer first
      if (q.tile_start) begin
        for (int l = 0; l < 1024; l++) begin
          for (int p = 0; p < 4; p++) begin
            tag_valid[q.buffer][l][p] = 0;
          end
        end
      end

      // group tagged pixels by age, in order of their lowest pixel
      grouped = 0;
      for (int p = 0; p < 4; p++) begin
        bit [3:0] group;
        bit [10:0] age;
        int unsigned victim_key;
        if (!q.coverage[p] || !tag_valid[q.buffer][location][p] || grouped[p]) continue;
        age = tag_age[q.buffer][location][p];
        group = 0;
        for (int r = p; r < 4; r++) begin
          if (q.coverage[r] && tag_valid[q.buffer][location][r] &&
              tag_age[q.buffer][location][r] == age) group[r] = 1;
        end
        grouped |= group;
        victim_key = key(q.buffer, q.qx, q.qy, age);
        if (outstanding.exists(victim_key)) begin
          bit [3:0] taken;
          taken = group & outstanding[victim_key].live;
          if (taken != 0) begin
            expected_kill_t e;
            outstanding[victim_key].live &= ~taken;
            e.kill.age = age;
            e.kill.pixels = taken;
            e.kill.no_live = (outstanding[victim_key].live == 0);
            e.claimer = serial;
            e.claimer_cycle = cycle;
            e.victim = outstanding[victim_key].serial;
            e.droppable = 0;
            e.claimer_index = 0;
            e.late = 0;
            kills.push_back(e);
          end
        end
      end

      // the claimer takes every pixel it covers
      for (int p = 0; p < 4; p++) begin
        if (q.coverage[p]) begin
          tag_valid[q.buffer][location][p] = 1;
          tag_age[q.buffer][location][p] = q.age;
        end
      end
      outstanding[key(q.buffer, q.qx, q.qy, q.age)] = '{live: q.coverage, serial: serial};
    endfunction

    // Retires the quad named by a writeback request. Returns its live pixels
    // and its serial number, or -1 when it is not outstanding.
    function bit [3:0] writeback(writeback_t w, output longint serial);
      int unsigned k;
      bit [3:0] live;
      k = key(w.buffer, w.qx, w.qy, w.age);
      if (!outstanding.exists(k)) begin
        serial = -1;
        return 0;
      end
      live = outstanding[k].live;
      serial = outstanding[k].serial;
      outstanding.delete(k);
      return live;
    endfunction

  endclass

endpackage
