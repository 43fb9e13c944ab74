// Four-state check of the bus-domain units: every control output is known after reset
`timescale 1ns/1ps
module bus_reset_tb;
  import vhub_pkg::*;

  localparam int ENGINES = 4;

  logic clk = 1'b0;
  logic reset = 1'bx;
  logic quiesce = 1'bx;
  logic block_reset = 1'bx;
  int   errors = 0;

  always #1 clk = ~clk;

  // Data inputs stay unknown, handshake inputs idle
  logic [127:0] unknown_128 = 'x;
  logic [63:0]  unknown_64 = 'x;
  logic [39:0]  unknown_40 = 'x;
  logic [27:0]  unknown_28 = 'x;
  logic [7:0]   unknown_8 = 'x;
  logic [3:0]   unknown_4 = 'x;
  logic [1:0]   unknown_2 = 'x;

  // Engine outputs
  logic [ENGINES-1:0] engine_idle;
  logic [ENGINES-1:0] engine_req_valid;
  logic [ENGINES-1:0] burst_valid;
  logic [ENGINES-1:0] burst_write;
  logic [ENGINES-1:0] completion_valid;
  logic [ENGINES-1:0] refill_valid;
  logic [ENGINES-1:0] transfer_running;
  logic [ENGINES-1:0][7:0] transfer_index;
  logic [ENGINES-1:0] transfer_dropped;

  for (genvar e = 0; e < ENGINES; e++) begin : engines
    vhub_dma_engine #(
      .ENGINE(e)
    ) u_engine (
      .clk(clk),
      .reset(reset),
      .block_reset(block_reset),
      .grant_valid(1'b0),
      .grant_engine(unknown_4),
      .grant_index(unknown_8),
      .grant_loan(1'bx),
      .engine_idle(engine_idle[e]),
      .transfer_running(transfer_running[e]),
      .transfer_index(transfer_index[e]),
      .transfer_dropped(transfer_dropped[e]),
      .ctx_req_valid(engine_req_valid[e]),
      .ctx_req_ready(1'b0),
      .ctx_req_write(),
      .ctx_req_index(),
      .ctx_req_context(),
      .ctx_req_desc_read(),
      .ctx_req_desc_write(),
      .ctx_req_desc_slot(),
      .ctx_req_descriptor(),
      .ctx_req_alloc(),
      .ctx_req_walk(),
      .ctx_req_free(),
      .ctx_req_free_page(),
      .ctx_req_free_count(),
      .ctx_req_final(),
      .ctx_req_loan_return(),
      .bus_resp_valid(1'b0),
      .bus_resp_requester(unknown_4),
      .bus_resp_context(unknown_128),
      .bus_resp_descriptor(unknown_128),
      .bus_resp_pages(unknown_28),
      .bus_resp_alloc_ok(1'bx),
      .burst_valid(burst_valid[e]),
      .burst_ready(1'b0),
      .burst_write(burst_write[e]),
      .burst_address(),
      .burst_beats(),
      .burst_first_beat(),
      .burst_last_bytes(),
      .burst_pages(),
      .rd_done_valid(1'b0),
      .rd_done_id(unknown_4),
      .rd_done_resp(unknown_2),
      .wr_done_valid(1'b0),
      .wr_done_id(unknown_4),
      .wr_done_resp(unknown_2),
      .completion_valid(completion_valid[e]),
      .completion_ready(1'b0),
      .completion_data(),
      .refill_valid(refill_valid[e]),
      .refill_ready(1'b0),
      .refill_index()
    );
  end

  // Fetcher outputs
  logic               doorbell_ready;
  logic [ENGINES-1:0] refill_ready;
  logic               fetch_req_valid;
  logic               fetch_ar_valid;
  logic               disable_valid;
  logic [7:0]         disable_index;

  vhub_desc_fetch #(
    .DMA_ENGINES(ENGINES)
  ) u_fetch (
    .clk(clk),
    .reset(reset),
    .doorbell_valid(1'b0),
    .doorbell_index(unknown_8),
    .doorbell_ready(doorbell_ready),
    .refill_valid('0),
    .refill_index({ENGINES{unknown_8}}),
    .refill_ready(refill_ready),
    .disable_valid(disable_valid),
    .disable_index(disable_index),
    .ctx_req_valid(fetch_req_valid),
    .ctx_req_ready(1'b0),
    .ctx_req_write(),
    .ctx_req_index(),
    .ctx_req_context(),
    .ctx_req_desc_read(),
    .ctx_req_desc_write(),
    .ctx_req_desc_slot(),
    .ctx_req_descriptor(),
    .ctx_req_alloc(),
    .ctx_req_walk(),
    .ctx_req_free(),
    .ctx_req_free_page(),
    .ctx_req_free_count(),
    .ctx_req_final(),
    .ctx_req_loan_return(),
    .bus_resp_valid(1'b0),
    .bus_resp_requester(unknown_4),
    .bus_resp_context(unknown_128),
    .bus_resp_descriptor(unknown_128),
    .bus_resp_pages(unknown_28),
    .bus_resp_alloc_ok(1'bx),
    .fetch_ar_valid(fetch_ar_valid),
    .fetch_ar_ready(1'b0),
    .fetch_ar_address(),
    .fetch_r_valid(1'b0),
    .fetch_r_data(unknown_128),
    .fetch_r_resp(unknown_2)
  );

  // AXI manager outputs
  logic [ENGINES-1:0] burst_ready;
  logic rd_done_valid;
  logic wr_done_valid;
  logic fetch_ar_ready;
  logic fetch_r_valid;
  logic axi_rd_valid;
  logic axi_wr_valid;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;
  logic axi_arvalid;
  logic axi_rready;

  vhub_axi_manager #(
    .DMA_ENGINES(ENGINES)
  ) u_axi (
    .clk(clk),
    .reset(reset),
    .quiesce(quiesce),
    .burst_valid('0),
    .burst_ready(burst_ready),
    .burst_write({ENGINES{1'bx}}),
    .burst_address({ENGINES{unknown_40}}),
    .burst_beats({ENGINES{7'bx}}),
    .burst_first_beat({ENGINES{6'bx}}),
    .burst_last_bytes({ENGINES{unknown_4}}),
    .burst_pages({ENGINES{unknown_28}}),
    .rd_done_valid(rd_done_valid),
    .rd_done_id(),
    .rd_done_resp(),
    .wr_done_valid(wr_done_valid),
    .wr_done_id(),
    .wr_done_resp(),
    .fetch_ar_valid(1'b0),
    .fetch_ar_ready(fetch_ar_ready),
    .fetch_ar_address(unknown_40),
    .fetch_r_valid(fetch_r_valid),
    .fetch_r_data(),
    .fetch_r_resp(),
    .axi_rd_valid(axi_rd_valid),
    .axi_rd_addr(),
    .axi_rd_data(unknown_128),
    .axi_wr_valid(axi_wr_valid),
    .axi_wr_addr(),
    .axi_wr_data(),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'bx),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'bx),
    .axi_bid(unknown_4),
    .axi_bresp(unknown_2),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'bx),
    .axi_rid(unknown_4),
    .axi_rdata(unknown_128),
    .axi_rresp(unknown_2),
    .axi_rlast(1'bx),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready)
  );

  // Message port outputs
  logic               msg_in_ready;
  logic               msg_out_valid;
  logic               msg_out_last;
  logic               cfg_valid;
  logic               msg_req_valid;
  logic               doorbell_valid;
  logic [ENGINES-1:0] completion_ready;
  logic               hub_event_ready;
  logic               release_valid;

  vhub_msg_port #(
    .DMA_ENGINES(ENGINES)
  ) u_msg (
    .clk(clk),
    .reset(reset),
    .block_reset(block_reset),
    .quiesce(quiesce),
    .msg_in_data(unknown_64),
    .msg_in_last(1'bx),
    .msg_in_valid(1'b0),
    .msg_in_ready(msg_in_ready),
    .msg_out_data(),
    .msg_out_last(msg_out_last),
    .msg_out_valid(msg_out_valid),
    .msg_out_ready(1'bx),
    .cfg_valid(cfg_valid),
    .cfg_type(),
    .cfg_data0(),
    .cfg_data1(),
    .cfg_data2(),
    .ctx_req_valid(msg_req_valid),
    .ctx_req_ready(1'b0),
    .ctx_req_write(),
    .ctx_req_index(),
    .ctx_req_context(),
    .ctx_req_desc_read(),
    .ctx_req_desc_write(),
    .ctx_req_desc_slot(),
    .ctx_req_descriptor(),
    .ctx_req_alloc(),
    .ctx_req_walk(),
    .ctx_req_free(),
    .ctx_req_free_page(),
    .ctx_req_free_count(),
    .ctx_req_final(),
    .ctx_req_loan_return(),
    .bus_resp_valid(1'b0),
    .bus_resp_requester(unknown_4),
    .bus_resp_context(unknown_128),
    .bus_resp_descriptor(unknown_128),
    .bus_resp_pages(unknown_28),
    .bus_resp_alloc_ok(1'bx),
    .drain_sending(1'b0),
    .release_valid(release_valid),
    .release_index(),
    .release_page(),
    .release_count(),
    .release_loan(),
    .release_allot(),
    .allot_return(3'd0),
    .transfer_running(transfer_running),
    .transfer_index(transfer_index),
    .transfer_dropped(transfer_dropped),
    .disable_valid(disable_valid),
    .disable_index(disable_index),
    .doorbell_valid(doorbell_valid),
    .doorbell_index(),
    .doorbell_ready(1'b0),
    .completion_valid('0),
    .completion_data({ENGINES{unknown_64}}),
    .completion_ready(completion_ready),
    .hub_event_valid(1'b0),
    .hub_event_data(unknown_64),
    .hub_event_ready(hub_event_ready)
  );

  logic [36:0] controls;

  assign controls = {engine_idle[0], engine_req_valid[0], burst_valid[0], burst_write[0], completion_valid[0],
                     refill_valid[0], doorbell_ready, refill_ready[0], fetch_req_valid, fetch_ar_valid,
                     burst_ready[0], rd_done_valid, wr_done_valid, fetch_ar_ready, fetch_r_valid, axi_rd_valid,
                     axi_wr_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready,
                     msg_in_ready, msg_out_valid, msg_out_last, cfg_valid, msg_req_valid, doorbell_valid,
                     completion_ready[0], hub_event_ready, ^engine_idle, ^burst_valid,
                     transfer_running[0], ^transfer_running, ^transfer_dropped, disable_valid, release_valid};

  initial begin
    // A power-up reset is a core reset, so block_reset follows the bus reset
    repeat (2) @(negedge clk);
    reset = 1'b1;
    quiesce = 1'b1;
    block_reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    block_reset = 1'b0;
    @(negedge clk);
    quiesce = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        $display("unknown control outputs %b", controls);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish(0);
  end

endmodule
