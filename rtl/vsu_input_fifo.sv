// Partition input FIFO of triangle slots and end marks, read from its two front registers.
module vsu_input_fifo
  import vsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SLOTS-1:0]          in_valid,
  input  logic [SLOTS-1:0]          in_end,
  input  logic [SLOTS*96-1:0]       in_index,
  output logic [1:0]                tri_credit,

  output logic [1:0]                out_valid,
  output logic [1:0]                out_triangle,
  output logic [1:0]                out_end,
  output logic [2*96-1:0]           out_index,
  output logic [2*3*BANK_BITS-1:0]  out_bank,
  input  logic [1:0]                take
);

  // Two front registers hold the oldest entries, so the window reads flops. The
  // store behind them takes the rest, and the total stays INPUT_FIFO_DEPTH.
  localparam int STORE_DEPTH = INPUT_FIFO_DEPTH - 2;
  localparam int ADDRESS_BITS = $clog2(STORE_DEPTH);
  localparam int ENTRY_WIDTH = 98 + 3 * BANK_BITS;

  logic [ENTRY_WIDTH-1:0]  front [2];
  logic [1:0]              front_count;
  logic [ENTRY_WIDTH-1:0]  storage [STORE_DEPTH];
  logic [ADDRESS_BITS-1:0] head;
  logic [ADDRESS_BITS-1:0] tail;
  logic [ADDRESS_BITS:0]   stored;

  // BANK SELECT
  // The bank is hashed as the entry is written, to keep the parity tree out of
  // the window refill path.
  logic [INDEX_BITS-1:0] in_vertex [SLOTS*3];
  logic [BANK_BITS-1:0]  in_bank [SLOTS*3];
  logic [ENTRY_BITS-1:0] in_address [SLOTS*3];

  for (genvar n = 0; n < SLOTS * 3; n++) begin : g_hash
    assign in_vertex[n] = in_index[32*n +: 32];
    vsu_vertex_hash u_hash (
      .index   (in_vertex[n]),
      .bank    (in_bank[n]),
      .address (in_address[n])
    );
  end

  // COMPACT THE INCOMING PAIR
  logic [1:0]             present;
  logic [ENTRY_WIDTH-1:0] slot_entry [SLOTS];
  logic [ENTRY_WIDTH-1:0] new_entry [2];
  logic [1:0]             new_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      present[s] = in_valid[s] | in_end[s];
      slot_entry[s] = {in_bank[3*s+2], in_bank[3*s+1], in_bank[3*s], in_end[s], in_valid[s], in_index[96*s +: 96]};
    end
    new_count = 2'(present[0]) + 2'(present[1]);
    new_entry[0] = present[0] ? slot_entry[0] : slot_entry[1];
    new_entry[1] = slot_entry[1];
  end

  // OFFER TO THE WINDOW
  // The window reads the front registers only. An entry that arrives into an
  // empty FIFO is offered one cycle later, which keeps the pin registers and
  // the FIFO's own muxes out of the window's compares.
  logic [ENTRY_WIDTH-1:0]  candidate [6];
  logic [5:0]              candidate_valid;
  int                      position [6];
  logic [ADDRESS_BITS-1:0] head_second;
  int                      available;

  function automatic logic [ADDRESS_BITS-1:0] wrap_add(logic [ADDRESS_BITS-1:0] pointer, int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= STORE_DEPTH) begin
      sum = sum - STORE_DEPTH;
    end
    return ADDRESS_BITS'(sum);
  endfunction

  always_comb begin
    head_second = wrap_add(head, 1);
    candidate[0] = front[0];
    candidate[1] = front[1];
    candidate[2] = storage[head];
    candidate[3] = storage[head_second];
    candidate[4] = new_entry[0];
    candidate[5] = new_entry[1];
    candidate_valid[0] = front_count != 2'd0;
    candidate_valid[1] = front_count == 2'd2;
    candidate_valid[2] = stored != '0;
    candidate_valid[3] = stored > (ADDRESS_BITS+1)'(1);
    candidate_valid[4] = new_count != 2'd0;
    candidate_valid[5] = new_count == 2'd2;
    position[0] = 0;
    position[1] = 1;
    position[2] = int'(front_count);
    position[3] = int'(front_count) + 1;
    position[4] = int'(front_count) + int'(stored);
    position[5] = int'(front_count) + int'(stored) + 1;
    available = int'(front_count) + int'(stored) + int'(new_count);
    for (int k = 0; k < 2; k++) begin
      out_valid[k] = candidate_valid[k];
      out_end[k] = front[k][97];
      out_triangle[k] = front[k][96];
      out_index[96*k +: 96] = front[k][95:0];
      out_bank[3*BANK_BITS*k +: 3*BANK_BITS] = front[k][ENTRY_WIDTH-1:98];
    end
  end

  // REFILL THE FRONT AND STORE
  logic [ENTRY_WIDTH-1:0]  front_next [2];
  logic [1:0]              front_count_next;
  int                      moved;
  int                      kept;

  always_comb begin
    moved = 0;
    kept = 0;
    front_next[0] = front[0];
    front_next[1] = front[1];
    for (int q = 0; q < 2; q++) begin
      for (int c = 0; c < 6; c++) begin
        if (candidate_valid[c] && position[c] == int'(take) + q) begin
          front_next[q] = candidate[c];
        end
      end
    end
    for (int c = 2; c < 4; c++) begin
      if (candidate_valid[c] && position[c] < int'(take) + 2) begin
        moved = moved + 1;
      end
    end
    for (int c = 4; c < 6; c++) begin
      if (candidate_valid[c] && position[c] >= int'(take) + 2) begin
        kept = kept + 1;
      end
    end
    if (available - int'(take) >= 2) begin
      front_count_next = 2'd2;
    end else begin
      front_count_next = 2'(available - int'(take));
    end
  end

  // STORE WRITE
  // Every incoming entry is written at the tail, also one that goes straight to
  // the front, and the head then skips it. That can only happen while the store
  // holds no other entry. So the store write waits for the pin registers alone,
  // never for the take, and the credits keep it off live entries.
  int direct;

  assign direct = int'(new_count) - kept;

  always_ff @(posedge clk) begin
    front[0] <= front_next[0];
    front[1] <= front_next[1];
    if (candidate_valid[4]) begin
      storage[tail] <= new_entry[0];
    end
    if (candidate_valid[5]) begin
      storage[wrap_add(tail, 1)] <= new_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_count <= '0;
      head <= '0;
      tail <= '0;
      stored <= '0;
      tri_credit <= 2'd0;
    end else begin
      front_count <= front_count_next;
      head <= wrap_add(head, moved + direct);
      tail <= wrap_add(tail, int'(new_count));
      stored <= stored + (ADDRESS_BITS+1)'(kept) - (ADDRESS_BITS+1)'(moved);
      tri_credit <= take;
    end
  end

endmodule
