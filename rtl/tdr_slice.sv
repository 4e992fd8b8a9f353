// One dispatch slice: ingress, top-k, staging and crossbar source, token store, descriptor queue and egress.
module tdr_slice #(
  parameter int CAND_DEPTH = 10
) (
  input  logic         clk_core,
  input  logic         clk_egress,
  input  logic         rst_core_n,
  input  logic         rst_egress_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   slice_id,

  // INGRESS
  input  logic         ig_valid,
  output logic         ig_ready,
  input  logic [127:0] ig_data,
  input  logic         ig_last,

  // EGRESS
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic         eg_last,

  // CANDIDATES TO THE ALLOCATOR
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [1:0]   cq_kind,
  output logic [16:0]  cq_data,
  output logic         cq_last,

  // GRANTS
  input  logic         gr_valid,
  input  logic         gr_grant,
  input  logic         gr_last,
  input  logic [3:0]   gr_rank,
  input  logic [11:0]  gr_slot,
  input  logic [15:0]  gr_token,
  input  logic [1:0]   gr_batch,

  // CROSSBAR SOURCE
  output logic [7:0]   xs_req,
  input  logic         xs_gnt_valid,
  input  logic [7:0]   xs_gnt_mask,
  output logic         xs_valid,
  output logic [127:0] xs_data,
  output logic [36:0]  xs_side,
  output logic         xs_last,

  // CROSSBAR DESTINATION
  input  logic         xd_valid,
  input  logic [127:0] xd_data,
  input  logic [36:0]  xd_side,
  input  logic         xd_last,
  output logic         xd_credit,
  output logic [1:0]   xd_credit_batch
);

  // RESETS
  logic rst;
  logic rst_core_eg;
  logic rst_egress;

  tdr_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  tdr_reset_sync u_reset_core_eg (
    .clk         (clk_egress),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (rst_core_eg)
  );

  tdr_reset_sync u_reset_egress (
    .clk         (clk_egress),
    .rst_n_async (rst_egress_n),
    .test_mode   (test_mode),
    .rst         (rst_egress)
  );

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // FRONT END
  logic                       score_valid;
  logic                       score_ready;
  logic [127:0]               score_data;
  logic [3:0]                 score_flit;
  logic                       slot_avail;
  logic [2:0]                 slot_next;
  logic                       slot_take;
  logic [7:0]                 release_mask;
  logic                       wr_valid;
  logic                       wr_ready;
  logic [2:0]                 wr_slot;
  logic [4:0]                 wr_flit;
  logic [127:0]               wr_data;
  logic                       stage_rd_valid;
  logic [2:0]                 stage_rd_slot;
  logic [4:0]                 stage_rd_flit;
  logic [127:0]               stage_rd_data;
  logic                       entry_valid;
  logic                       entry_ready;
  logic [1:0]                 entry_kind;
  logic [16:0]                entry_data;
  logic                       payload_done;
  logic [2:0]                 payload_slot;
  logic                       payload_error;
  logic                       list_done;
  logic [CAND_DEPTH*7-1:0]    list_expert;
  logic [CAND_DEPTH*16-1:0]   list_score;
  logic [7:0]                 token_ready;
  logic [63:0]                token_pending;
  logic [2:0]                 token_slot;
  logic [18:0]                token_header;
  logic [CAND_DEPTH-1:0]      token_granted;
  logic [CAND_DEPTH-1:0]      desc_rank;
  logic [34:0]                desc_data;
  logic                       pass_valid;
  logic [2:0]                 pass_slot;
  logic [7:0]                 pass_mask;
  logic                       pass_free;
  logic [2:0]                 pass_free_slot;

  tdr_ingress u_ingress (
    .clk           (clk_core),
    .rst           (rst),
    .test_mode     (test_mode),
    .slice_id      (slice_id),
    .ig_valid      (ig_valid),
    .ig_ready      (ig_ready),
    .ig_data       (ig_data),
    .ig_last       (ig_last),
    .score_valid   (score_valid),
    .score_ready   (score_ready),
    .score_data    (score_data),
    .score_flit    (score_flit),
    .slot_avail    (slot_avail),
    .slot_next     (slot_next),
    .slot_take     (slot_take),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_slot       (wr_slot),
    .wr_flit       (wr_flit),
    .wr_data       (wr_data),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_kind    (entry_kind),
    .entry_data    (entry_data),
    .payload_done  (payload_done),
    .payload_slot  (payload_slot),
    .payload_error (payload_error)
  );

  tdr_topk #(.CAND_DEPTH(CAND_DEPTH)) u_topk (
    .clk         (clk_core),
    .rst         (rst),
    .test_mode   (test_mode),
    .in_valid    (score_valid),
    .in_ready    (score_ready),
    .in_scores   (score_data),
    .in_flit     (score_flit),
    .list_done   (list_done),
    .list_expert (list_expert),
    .list_score  (list_score)
  );

  tdr_staging u_staging (
    .clk          (clk_core),
    .rst          (rst),
    .test_mode    (test_mode),
    .slot_avail   (slot_avail),
    .slot_next    (slot_next),
    .slot_take    (slot_take),
    .release_mask (release_mask),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_slot      (wr_slot),
    .wr_flit      (wr_flit),
    .wr_data      (wr_data),
    .rd_valid     (stage_rd_valid),
    .rd_slot      (stage_rd_slot),
    .rd_flit      (stage_rd_flit),
    .rd_data      (stage_rd_data)
  );

  tdr_cand_store #(.CAND_DEPTH(CAND_DEPTH)) u_cand_store (
    .clk            (clk_core),
    .rst            (rst),
    .test_mode      (test_mode),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_kind     (entry_kind),
    .entry_data     (entry_data),
    .payload_done   (payload_done),
    .payload_slot   (payload_slot),
    .payload_error  (payload_error),
    .list_done      (list_done),
    .list_expert    (list_expert),
    .list_score     (list_score),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_kind        (cq_kind),
    .cq_data        (cq_data),
    .cq_last        (cq_last),
    .gr_valid       (gr_valid),
    .gr_grant       (gr_grant),
    .gr_last        (gr_last),
    .gr_rank        (gr_rank),
    .gr_slot        (gr_slot),
    .gr_token       (gr_token),
    .gr_batch       (gr_batch),
    .token_ready    (token_ready),
    .token_pending  (token_pending),
    .token_slot     (token_slot),
    .token_header   (token_header),
    .token_granted  (token_granted),
    .desc_rank      (desc_rank),
    .desc_data      (desc_data),
    .pass_valid     (pass_valid),
    .pass_slot      (pass_slot),
    .pass_mask      (pass_mask),
    .pass_free      (pass_free),
    .pass_free_slot (pass_free_slot),
    .release_mask   (release_mask)
  );

  tdr_xsrc #(.CAND_DEPTH(CAND_DEPTH)) u_xsrc (
    .clk            (clk_core),
    .rst            (rst),
    .test_mode      (test_mode),
    .xs_req         (xs_req),
    .xs_gnt_valid   (xs_gnt_valid),
    .xs_gnt_mask    (xs_gnt_mask),
    .xs_valid       (xs_valid),
    .xs_data        (xs_data),
    .xs_side        (xs_side),
    .xs_last        (xs_last),
    .token_ready    (token_ready),
    .token_pending  (token_pending),
    .token_slot     (token_slot),
    .token_header   (token_header),
    .token_granted  (token_granted),
    .desc_rank      (desc_rank),
    .desc_data      (desc_data),
    .pass_valid     (pass_valid),
    .pass_slot      (pass_slot),
    .pass_mask      (pass_mask),
    .pass_free      (pass_free),
    .pass_free_slot (pass_free_slot),
    .rd_valid       (stage_rd_valid),
    .rd_slot        (stage_rd_slot),
    .rd_flit        (stage_rd_flit),
    .rd_data        (stage_rd_data)
  );

  // STORE TO QUEUE
  logic [3:0]   store_slot;
  logic         append_valid;

  // QUEUE TO EGRESS
  logic [15:0]  queue_ready;
  logic         queue_read_valid;
  logic         queue_read_ready;
  logic         queue_read_dequeue;
  logic [3:0]   queue_read_expert;
  logic [6:0]   queue_read_entry;
  logic         desc_valid;
  logic [6:0]   desc_entry;
  logic [3:0]   desc_expert;
  logic [3:0]   desc_store_slot;
  logic [11:0]  desc_number;
  logic [15:0]  desc_token;
  logic [15:0]  desc_weight;
  logic         desc_error;
  logic [1:0]   desc_batch;

  // STORE TO EGRESS
  logic         store_read_valid;
  logic         store_read_ready;
  logic [3:0]   store_read_slot;
  logic [3:0]   store_read_pair;
  logic [255:0] store_read_data;

  // RETIREMENT
  logic         retire_valid;
  logic [6:0]   retire_entry;
  logic [3:0]   retire_slot;
  logic [1:0]   retire_batch;

  tdr_token_store u_token_store (
    .clk_core        (clk_core),
    .rst             (rst),
    .test_mode       (test_mode),
    .xd_valid        (xd_valid),
    .xd_data         (xd_data),
    .xd_last         (xd_last),
    .store_slot      (store_slot),
    .append_valid    (append_valid),
    .read_valid      (store_read_valid),
    .read_ready      (store_read_ready),
    .read_slot       (store_read_slot),
    .read_pair       (store_read_pair),
    .read_data       (store_read_data),
    .release_valid   (retire_valid),
    .release_slot    (retire_slot),
    .release_batch   (retire_batch),
    .xd_credit       (xd_credit),
    .xd_credit_batch (xd_credit_batch)
  );

  tdr_desc_queue u_desc_queue (
    .clk_core        (clk_core),
    .rst             (rst),
    .test_mode       (test_mode),
    .slice_id        (slice_id),
    .xd_valid        (xd_valid),
    .xd_side         (xd_side),
    .store_slot      (store_slot),
    .append_valid    (append_valid),
    .queue_ready     (queue_ready),
    .read_valid      (queue_read_valid),
    .read_ready      (queue_read_ready),
    .read_dequeue    (queue_read_dequeue),
    .read_expert     (queue_read_expert),
    .read_entry      (queue_read_entry),
    .desc_valid      (desc_valid),
    .desc_entry      (desc_entry),
    .desc_expert     (desc_expert),
    .desc_store_slot (desc_store_slot),
    .desc_number     (desc_number),
    .desc_token      (desc_token),
    .desc_weight     (desc_weight),
    .desc_error      (desc_error),
    .desc_batch      (desc_batch),
    .release_valid   (retire_valid),
    .release_entry   (retire_entry)
  );

  tdr_egress u_egress (
    .clk_core           (clk_core),
    .rst                (rst),
    .clk_egress         (clk_egress),
    .rst_core_eg        (rst_core_eg),
    .rst_egress         (rst_egress),
    .test_mode          (test_mode),
    .slice_id           (slice_id),
    .queue_ready        (queue_ready),
    .queue_read_valid   (queue_read_valid),
    .queue_read_ready   (queue_read_ready),
    .queue_read_dequeue (queue_read_dequeue),
    .queue_read_expert  (queue_read_expert),
    .queue_read_entry   (queue_read_entry),
    .desc_valid         (desc_valid),
    .desc_entry         (desc_entry),
    .desc_expert        (desc_expert),
    .desc_store_slot    (desc_store_slot),
    .desc_number        (desc_number),
    .desc_token         (desc_token),
    .desc_weight        (desc_weight),
    .desc_error         (desc_error),
    .desc_batch         (desc_batch),
    .store_read_valid   (store_read_valid),
    .store_read_ready   (store_read_ready),
    .store_read_slot    (store_read_slot),
    .store_read_pair    (store_read_pair),
    .store_read_data    (store_read_data),
    .retire_valid       (retire_valid),
    .retire_entry       (retire_entry),
    .retire_slot        (retire_slot),
    .retire_batch       (retire_batch),
    .eg_valid           (eg_valid),
    .eg_ready           (eg_ready),
    .eg_data            (eg_data),
    .eg_last            (eg_last)
  );

endmodule
