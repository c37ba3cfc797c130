// Key compare, way select, base jump and rank update on the words read from the tag and bitmap SRAMs.
module rdt_slice_lookup
  import rdt_pkg::*;
(
  input  logic [KEY_W-1:0]            key,
  input  logic [PSN_W-1:0]            oldest,        // psn - dist
  input  logic [WINDOW-1:0]           oldest_upper,
  input  logic [WAYS-1:0][TAG_W-1:0]  tag_word,
  input  logic [WAYS-1:0][WINDOW-1:0] bitmap_word,
  input  logic                        overlay,       // the row's newest copy is in stage W
  input  logic [1:0]                  overlay_way,
  input  logic [TAG_W-1:0]            overlay_word,
  input  logic [WAYS-1:0][1:0]        overlay_rank,
  output logic [1:0]                  way,
  output logic [WAYS-1:0][TAG_W-1:0]  ranked_word,
  output logic [PSN_W-1:0]            base,
  output logic [WINDOW-1:0]           bitmap,
  output logic                        jump,
  output logic [WINDOW-1:0]           passed,
  output logic                        evict
);

  // TAG WORD LAYOUT
  localparam int TAG_VALID_BIT = 32;
  localparam int TAG_BASE_LSB = 33;
  localparam int TAG_RANK_LSB = 57;

  logic [WAYS-1:0][TAG_W-1:0] row;
  logic [WAYS-1:0]       replaced;
  logic [WAYS-1:0]       occupied;
  logic [WAYS-1:0][1:0]  rank;
  logic [WAYS-1:0]       way_jump;
  logic [WAYS-1:0][WINDOW-1:0] way_passed;
  logic [WAYS-1:0][PSN_W-1:0] way_base;
  logic [WAYS-1:0]       hit;
  logic [WAYS-1:0]       victim;
  logic                  any_hit;
  logic [WAYS-1:0]       chosen;
  logic [1:0]            chosen_rank;
  logic [PSN_W-1:0]      hit_base;
  logic [WAYS-1:0][1:0]  next_rank;

  // ROW OVERLAY
  // A request of another key right behind in the same set reads the SRAM before that request's write-back. The way
  // it wrote and the new ranks come from stage W instead, and the key read in that way can't hit, since it was that
  // request's own or was evicted by it.
  for (genvar index = 0; index < WAYS; index++) begin : g_overlay
    assign replaced[index] = overlay & (overlay_way == 2'(index));
    assign row[index] = replaced[index] ? overlay_word : tag_word[index];
  end

  // WAY COMPARE
  for (genvar index = 0; index < WAYS; index++) begin : g_compare
    assign occupied[index] = row[index][TAG_VALID_BIT];
    assign rank[index] = overlay ? overlay_rank[index] : tag_word[index][TAG_RANK_LSB +: 2];
    assign hit[index] = tag_word[index][TAG_VALID_BIT] & (tag_word[index][KEY_W-1:0] == key) & !replaced[index];
    assign victim[index] = (rank[index] == 2'd3);
  end

  // BASE JUMP
  // Each way is checked in parallel with its key compare, so the jump adds no depth after the hit.
  for (genvar index = 0; index < WAYS; index++) begin : g_jump
    rdt_slice_jump u_jump (
      .base        (tag_word[index][TAG_BASE_LSB +: PSN_W]),
      .oldest      (oldest),
      .oldest_upper(oldest_upper),
      .jump        (way_jump[index]),
      .passed      (way_passed[index])
    );

    assign way_base[index] = way_jump[index] ? oldest : tag_word[index][TAG_BASE_LSB +: PSN_W];
  end

  // WAY SELECT
  assign any_hit = |hit;
  assign chosen = any_hit ? hit : victim;
  assign way = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
  assign evict = !any_hit & (|(victim & occupied));

  always_comb begin
    chosen_rank = '0;
    hit_base = '0;
    bitmap = '0;
    jump = 1'b0;
    passed = '0;
    for (int index = 0; index < WAYS; index++) begin
      chosen_rank |= chosen[index] ? rank[index] : 2'd0;
      hit_base |= hit[index] ? way_base[index] : '0;
      bitmap |= hit[index] ? bitmap_word[index] : '0;
      jump |= hit[index] & way_jump[index];
      passed |= hit[index] ? way_passed[index] : '0;
    end
  end

  // A new context starts at the oldest PSN with an empty bitmap.
  assign base = any_hit ? hit_base : oldest;

  // RANK UPDATE
  for (genvar index = 0; index < WAYS; index++) begin : g_rank
    always_comb begin
      if (chosen[index]) begin
        next_rank[index] = 2'd0;
      end else if (rank[index] < chosen_rank) begin
        next_rank[index] = rank[index] + 2'd1;
      end else begin
        next_rank[index] = rank[index];
      end
    end

    // The chosen way's base field is filled in at write-back.
    always_comb begin
      ranked_word[index] = row[index];
      ranked_word[index][TAG_W-1:TAG_RANK_LSB] = {(TAG_W - TAG_RANK_LSB - 2)'(0), next_rank[index]};
      if (chosen[index]) begin
        ranked_word[index][TAG_VALID_BIT] = 1'b1;
        ranked_word[index][KEY_W-1:0] = key;
      end
    end
  end

endmodule
