// ============================================================================
// kinsale_tsu.sv                  Kinsale-TSU task scheduler top level
// ============================================================================

module kinsale_tsu
  import kinsale_pkg::*;
(
  // Declaration link
  input  logic                  decl_valid,
  output logic                  decl_ready,
  input  logic [DECL_BITS-1:0]  decl_data,

  // Cluster links
  output logic                  disp0_valid,
  input  logic                  disp0_ready,
  output logic [DISP_BITS-1:0]  disp0_data,
  output logic                  disp1_valid,
  input  logic                  disp1_ready,
  output logic [DISP_BITS-1:0]  disp1_data,
  output logic                  disp2_valid,
  input  logic                  disp2_ready,
  output logic [DISP_BITS-1:0]  disp2_data,
  output logic                  disp3_valid,
  input  logic                  disp3_ready,
  output logic [DISP_BITS-1:0]  disp3_data,
  output logic                  disp4_valid,
  input  logic                  disp4_ready,
  output logic [DISP_BITS-1:0]  disp4_data,
  output logic                  disp5_valid,
  input  logic                  disp5_ready,
  output logic [DISP_BITS-1:0]  disp5_data,
  output logic                  disp6_valid,
  input  logic                  disp6_ready,
  output logic [DISP_BITS-1:0]  disp6_data,
  output logic                  disp7_valid,
  input  logic                  disp7_ready,
  output logic [DISP_BITS-1:0]  disp7_data,

  // Provide links
  input  logic                  prov0_valid,
  output logic                  prov0_ready,
  input  logic [TAG_BITS-1:0]   prov0_data,
  input  logic                  prov1_valid,
  output logic                  prov1_ready,
  input  logic [TAG_BITS-1:0]   prov1_data,
  input  logic                  prov2_valid,
  output logic                  prov2_ready,
  input  logic [TAG_BITS-1:0]   prov2_data,
  input  logic                  prov3_valid,
  output logic                  prov3_ready,
  input  logic [TAG_BITS-1:0]   prov3_data,
  input  logic                  prov4_valid,
  output logic                  prov4_ready,
  input  logic [TAG_BITS-1:0]   prov4_data,
  input  logic                  prov5_valid,
  output logic                  prov5_ready,
  input  logic [TAG_BITS-1:0]   prov5_data,
  input  logic                  prov6_valid,
  output logic                  prov6_ready,
  input  logic [TAG_BITS-1:0]   prov6_data,
  input  logic                  prov7_valid,
  output logic                  prov7_ready,
  input  logic [TAG_BITS-1:0]   prov7_data,

  output logic                  clk_core_out,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Clocks, reset and test
  input  logic                  clk_ref,
  input  logic                  clk_test,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // --------------------------------------------------------------------------
  // PLL, clocks and resets
  // --------------------------------------------------------------------------

  logic       clk_pll;
  logic       clk_core;
  logic       clk_ref_root;
  logic       pll_lock;
  logic [7:0] pll_divider;
  logic       enable;
  logic       clearing;
  logic       ref_reset;
  logic       core_reset;
  logic       link_open;
  logic       core_running;
  logic       drain;
  logic       ports_open;
  logic       core_lock_lost;
  logic       lock_caught;

  pll_wrapper u_pll (
    .clk_ref (clk_ref),
    .divider (pll_divider),
    .clk_pll (clk_pll),
    .lock    (pll_lock)
  );

  clock_reset u_clock_reset (
    .clk_pll      (clk_pll),
    .clk_ref      (clk_ref),
    .clk_test     (clk_test),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .pll_lock     (pll_lock),
    .enable       (enable),
    .clearing     (clearing),
    .clk_core     (clk_core),
    .clk_ref_root (clk_ref_root),
    .ref_reset    (ref_reset),
    .core_reset   (core_reset),
    .link_open    (link_open),
    .core_running (core_running),
    .drain        (drain),
    .ports_open   (ports_open),
    .lock_lost    (core_lock_lost),
    .caught_ref   (lock_caught)
  );

  top_clock_buffer u_clock_out (
    .clk_in  (clk_core),
    .clk_out (clk_core_out)
  );

  // --------------------------------------------------------------------------
  // Spine signals
  // --------------------------------------------------------------------------

  // Broadcast B0 (arbiter) and B1 (spine)
  logic [1:0]                  bcast_valid_b0;
  logic [2*TAG_BITS-1:0]       bcast_tag_b0;
  logic [1:0]                  bcast_valid_b1;
  logic [2*TAG_BITS-1:0]       bcast_tag_b1;

  // Append word A0 (declaration stage) and A1 (spine)
  logic [BANKS-1:0]            append_valid_a0;
  logic [APPEND_BITS-1:0]      append_word_a0;
  logic [BANKS-1:0]            append_valid_a1;
  logic [APPEND_BITS-1:0]      append_word_a1;

  // Bank returns, before and after the spine register
  logic [BANKS-1:0]            dequeue_valid_bank;
  logic [BANKS*QUEUE_BITS-1:0] dequeue_queue_bank;
  logic [BANKS-1:0]            append_credit_bank;
  logic [BANKS-1:0]            dequeue_valid_spine;
  logic [BANKS*QUEUE_BITS-1:0] dequeue_queue_spine;
  logic [BANKS-1:0]            append_credit_spine;

  // --------------------------------------------------------------------------
  // Register port and core registers
  // --------------------------------------------------------------------------

  logic [39:0]      range_base;
  logic [39:0]      range_size;
  logic [15:0]      range_capacity;
  logic             core_request;
  logic             core_write;
  logic [1:0]       core_index;
  logic             core_acknowledge;
  logic [31:0]      core_read_data;
  logic             task_accepted;
  logic             wq_almost_full;
  logic [3:0]       wq_level;
  logic [BANKS-1:0] dispatch_valid;
  logic [BANKS-1:0] dispatch_ready;

  reg_port u_reg_port (
    .clk              (clk_ref_root),
    .reset            (ref_reset),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .pll_lock         (pll_lock),
    .core_reset       (core_reset),
    .core_running     (core_running),
    .core_lock_lost   (core_lock_lost),
    .lock_caught      (lock_caught),
    .enable           (enable),
    .pll_divider      (pll_divider),
    .range_base       (range_base),
    .range_size       (range_size),
    .range_capacity   (range_capacity),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_index       (core_index),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  assign dispatch_valid = {disp7_valid, disp6_valid, disp5_valid, disp4_valid,
                           disp3_valid, disp2_valid, disp1_valid, disp0_valid};
  assign dispatch_ready = {disp7_ready, disp6_ready, disp5_ready, disp4_ready,
                           disp3_ready, disp2_ready, disp1_ready, disp0_ready};

  core_regs u_core_regs (
    .clk              (clk_core),
    .reset            (core_reset),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_index       (core_index),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .task_accepted    (task_accepted),
    .dispatch_valid   (dispatch_valid),
    .dispatch_ready   (dispatch_ready),
    .bcast_valid      (bcast_valid_b0),
    .wq_level         (wq_level)
  );

  // --------------------------------------------------------------------------
  // Declaration stage
  // --------------------------------------------------------------------------

  decl_stage u_decl_stage (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .link_open      (link_open),
    .ports_open     (ports_open),
    .clearing       (clearing),
    .decl_valid     (decl_valid),
    .decl_ready     (decl_ready),
    .decl_data      (decl_data),
    .bcast_valid    (bcast_valid_b0),
    .bcast_tag      (bcast_tag_b0),
    .wq_almost_full (wq_almost_full),
    .wq_level       (wq_level),
    .range_base     (range_base),
    .range_size     (range_size),
    .range_capacity (range_capacity),
    .append_valid   (append_valid_a0),
    .append_word    (append_word_a0),
    .dequeue_valid  (dequeue_valid_spine),
    .dequeue_queue  (dequeue_queue_spine),
    .append_credit  (append_credit_spine),
    .task_accepted  (task_accepted)
  );

  // --------------------------------------------------------------------------
  // Provide inputs and arbiter
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]          provide_request;
  logic [BANKS*TAG_BITS-1:0] provide_tag;
  logic [BANKS-1:0]          provide_grant;

  provide_input u_provide_input0 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov0_valid),
    .prov_ready  (prov0_ready),
    .prov_data   (prov0_data),
    .request     (provide_request[0]),
    .request_tag (provide_tag[0*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[0])
  );

  provide_input u_provide_input1 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov1_valid),
    .prov_ready  (prov1_ready),
    .prov_data   (prov1_data),
    .request     (provide_request[1]),
    .request_tag (provide_tag[1*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[1])
  );

  provide_input u_provide_input2 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov2_valid),
    .prov_ready  (prov2_ready),
    .prov_data   (prov2_data),
    .request     (provide_request[2]),
    .request_tag (provide_tag[2*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[2])
  );

  provide_input u_provide_input3 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov3_valid),
    .prov_ready  (prov3_ready),
    .prov_data   (prov3_data),
    .request     (provide_request[3]),
    .request_tag (provide_tag[3*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[3])
  );

  provide_input u_provide_input4 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov4_valid),
    .prov_ready  (prov4_ready),
    .prov_data   (prov4_data),
    .request     (provide_request[4]),
    .request_tag (provide_tag[4*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[4])
  );

  provide_input u_provide_input5 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov5_valid),
    .prov_ready  (prov5_ready),
    .prov_data   (prov5_data),
    .request     (provide_request[5]),
    .request_tag (provide_tag[5*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[5])
  );

  provide_input u_provide_input6 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov6_valid),
    .prov_ready  (prov6_ready),
    .prov_data   (prov6_data),
    .request     (provide_request[6]),
    .request_tag (provide_tag[6*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[6])
  );

  provide_input u_provide_input7 (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .link_open   (link_open),
    .ports_open  (ports_open),
    .drain       (drain),
    .prov_valid  (prov7_valid),
    .prov_ready  (prov7_ready),
    .prov_data   (prov7_data),
    .request     (provide_request[7]),
    .request_tag (provide_tag[7*TAG_BITS +: TAG_BITS]),
    .grant       (provide_grant[7])
  );

  provide_arbiter u_provide_arbiter (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .request        (provide_request),
    .request_tag    (provide_tag),
    .wq_almost_full (wq_almost_full),
    .grant          (provide_grant),
    .bcast_valid    (bcast_valid_b0),
    .bcast_tag      (bcast_tag_b0)
  );

  // --------------------------------------------------------------------------
  // Spine registers
  // --------------------------------------------------------------------------

  // B1 and A1 keep the broadcast and the append word the same number of
  // registers from the declaration stage to the landing compare of a bank.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bcast_valid_b1      <= '0;
      append_valid_a1     <= '0;
      dequeue_valid_spine <= '0;
      append_credit_spine <= '0;
    end else begin
      bcast_valid_b1      <= bcast_valid_b0;
      append_valid_a1     <= append_valid_a0;
      dequeue_valid_spine <= dequeue_valid_bank;
      append_credit_spine <= append_credit_bank;
    end
  end

  always_ff @(posedge clk_core) begin
    bcast_tag_b1        <= bcast_tag_b0;
    append_word_a1      <= append_word_a0;
    dequeue_queue_spine <= dequeue_queue_bank;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  sched_bank u_bank0 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[0]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[0]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[0]),
    .dequeue_queue (dequeue_queue_bank[0*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp0_valid),
    .disp_ready    (disp0_ready),
    .disp_data     (disp0_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  sched_bank u_bank1 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[1]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[1]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[1]),
    .dequeue_queue (dequeue_queue_bank[1*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp1_valid),
    .disp_ready    (disp1_ready),
    .disp_data     (disp1_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  sched_bank u_bank2 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[2]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[2]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[2]),
    .dequeue_queue (dequeue_queue_bank[2*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp2_valid),
    .disp_ready    (disp2_ready),
    .disp_data     (disp2_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  sched_bank u_bank3 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[3]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[3]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[3]),
    .dequeue_queue (dequeue_queue_bank[3*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp3_valid),
    .disp_ready    (disp3_ready),
    .disp_data     (disp3_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  sched_bank u_bank4 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[4]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[4]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[4]),
    .dequeue_queue (dequeue_queue_bank[4*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp4_valid),
    .disp_ready    (disp4_ready),
    .disp_data     (disp4_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  sched_bank u_bank5 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[5]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[5]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[5]),
    .dequeue_queue (dequeue_queue_bank[5*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp5_valid),
    .disp_ready    (disp5_ready),
    .disp_data     (disp5_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  sched_bank u_bank6 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[6]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[6]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[6]),
    .dequeue_queue (dequeue_queue_bank[6*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp6_valid),
    .disp_ready    (disp6_ready),
    .disp_data     (disp6_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  sched_bank u_bank7 (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .link_open     (link_open),
    .append_valid  (append_valid_a1[7]),
    .append_word   (append_word_a1),
    .append_credit (append_credit_bank[7]),
    .bcast_valid   (bcast_valid_b1),
    .bcast_tag     (bcast_tag_b1),
    .dequeue_valid (dequeue_valid_bank[7]),
    .dequeue_queue (dequeue_queue_bank[7*QUEUE_BITS +: QUEUE_BITS]),
    .disp_valid    (disp7_valid),
    .disp_ready    (disp7_ready),
    .disp_data     (disp7_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      ()
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched in the layout, which also connects scan_in and
  // the bank chains.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A bank registers core_reset once, so its logic is in reset at the edge
  // after a high core_reset.
  no_declaration_in_reset: assert property (
    @(posedge clk_core) disable iff (test_mode || !rst_n) !(core_reset && decl_valid && decl_ready)
  );

  no_dispatch_in_reset: assert property (
    @(posedge clk_core) disable iff (test_mode || !rst_n)
      !($past(core_reset) && (dispatch_valid & dispatch_ready) != '0)
  );

endmodule
