// AXI4 manager of the DMA engines and the descriptor fetcher.
// Read bursts are picked in round robin into a two-entry queue ahead of the AR port
// register, and their R beats go straight into the pool (requestor 3) at the page and
// beat that each engine's running count gives, or to the fetcher for ID 15. Write
// bursts enter a four-entry queue that feeds both the AW port register and the W
// prefetch, which reads the pool (requestor 2) one beat per cycle into a four-entry
// FIFO in front of the W port register, so W beats follow without a gap across bursts.
module vhub_axi_manager
  import vhub_pkg::*;
#(
  parameter int DMA_ENGINES = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         quiesce,

  // Engine bursts
  input  logic [DMA_ENGINES-1:0]       burst_valid,
  output logic [DMA_ENGINES-1:0]       burst_ready,
  input  logic [DMA_ENGINES-1:0]       burst_write,
  input  logic [DMA_ENGINES-1:0][39:0] burst_address,
  input  logic [DMA_ENGINES-1:0][6:0]  burst_beats,
  input  logic [DMA_ENGINES-1:0][5:0]  burst_first_beat,
  input  logic [DMA_ENGINES-1:0][3:0]  burst_last_bytes,
  input  logic [DMA_ENGINES-1:0][27:0] burst_pages,
  output logic                         rd_done_valid,
  output logic [3:0]                   rd_done_id,
  output logic [1:0]                   rd_done_resp,
  output logic                         wr_done_valid,
  output logic [3:0]                   wr_done_id,
  output logic [1:0]                   wr_done_resp,

  // Descriptor fetcher
  input  logic                         fetch_ar_valid,
  output logic                         fetch_ar_ready,
  input  logic [39:0]                  fetch_ar_address,
  output logic                         fetch_r_valid,
  output logic [127:0]                 fetch_r_data,
  output logic [1:0]                   fetch_r_resp,

  // Pool requestors 2 (read) and 3 (write)
  output logic                         axi_rd_valid,
  output logic [10:0]                  axi_rd_addr,
  input  logic [127:0]                 axi_rd_data,
  output logic                         axi_wr_valid,
  output logic [10:0]                  axi_wr_addr,
  output logic [127:0]                 axi_wr_data,

  // AXI4 port
  output logic [3:0]                   axi_awid,
  output logic [39:0]                  axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [127:0]                 axi_wdata,
  output logic [15:0]                  axi_wstrb,
  output logic                         axi_wlast,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  input  logic [3:0]                   axi_bid,
  input  logic [1:0]                   axi_bresp,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  output logic [3:0]                   axi_arid,
  output logic [39:0]                  axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  input  logic [3:0]                   axi_rid,
  input  logic [127:0]                 axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  input  logic                         axi_rvalid,
  output logic                         axi_rready
);

  localparam int READ_SOURCES = DMA_ENGINES + 1;

  // Error rank of a response: DECERR over SLVERR over OKAY
  function automatic logic [1:0] worse(input logic [1:0] a, input logic [1:0] b);
    logic [1:0] a_error;
    logic [1:0] b_error;
    a_error = a[1] ? a : 2'b00;
    b_error = b[1] ? b : 2'b00;
    worse = (a_error > b_error) ? a_error : b_error;
  endfunction

  logic ar_fire;
  logic aw_fire;
  logic w_fire;

  // Read address

  logic [READ_SOURCES-1:0] read_request;
  logic [READ_SOURCES-1:0] read_grant;
  logic                    read_take;
  logic [3:0]              read_id;
  logic [39:0]             read_address;
  logic [7:0]              read_length;

  logic [3:0]  ar_queue_id [2];
  logic [39:0] ar_queue_address [2];
  logic [7:0]  ar_queue_length [2];
  logic        ar_write_pointer;
  logic        ar_read_pointer;
  logic [1:0]  ar_count;
  logic        ar_pop;
  logic        ar_valid_q;

  assign read_request = {fetch_ar_valid, burst_valid & ~burst_write};
  assign read_take = (ar_count != 2'd2) && (|read_request);

  vhub_axi_round_robin #(
    .N(READ_SOURCES)
  ) u_read_pick (
    .clk(clk),
    .reset(reset),
    .request(read_request),
    .advance(read_take),
    .grant(read_grant)
  );

  always_comb begin
    read_id = FETCH_ID;
    read_address = fetch_ar_address;
    read_length = 8'd0;
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (read_grant[e]) begin
        read_id = 4'(e);
        read_address = burst_address[e];
        read_length = 8'(burst_beats[e] - 7'd1);
      end
    end
  end

  assign fetch_ar_ready = read_take && read_grant[DMA_ENGINES];

  always_ff @(posedge clk) begin
    if (read_take) begin
      ar_queue_id[ar_write_pointer] <= read_id;
      ar_queue_address[ar_write_pointer] <= read_address;
      ar_queue_length[ar_write_pointer] <= read_length;
    end
  end

  assign ar_pop = (ar_count != 2'd0) && (!ar_valid_q || ar_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_write_pointer <= 1'b0;
      ar_read_pointer <= 1'b0;
      ar_count <= 2'd0;
      ar_valid_q <= 1'b0;
    end else begin
      if (read_take)
        ar_write_pointer <= ~ar_write_pointer;
      if (ar_pop)
        ar_read_pointer <= ~ar_read_pointer;
      ar_count <= ar_count + 2'(read_take) - 2'(ar_pop);
      if (ar_pop)
        ar_valid_q <= 1'b1;
      else if (ar_fire)
        ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      axi_arid <= ar_queue_id[ar_read_pointer];
      axi_araddr <= ar_queue_address[ar_read_pointer];
      axi_arlen <= ar_queue_length[ar_read_pointer];
    end
  end

  assign axi_arvalid = ar_valid_q && !quiesce;
  assign ar_fire = axi_arvalid && axi_arready;

  // Write burst queue, shared by the AW port and the W prefetch

  logic [DMA_ENGINES-1:0] write_request;
  logic [DMA_ENGINES-1:0] write_grant;
  logic                   write_take;
  logic [3:0]             write_id;
  logic [39:0]            write_address;
  logic [6:0]             write_beats;
  logic [5:0]             write_first_beat;
  logic [3:0]             write_last_bytes;

  logic [3:0]  wq_id [4];
  logic [39:0] wq_address [4];
  logic [6:0]  wq_beats [4];
  logic [5:0]  wq_first_beat [4];
  logic [3:0]  wq_last_bytes [4];
  logic [2:0]  wq_push_pointer;
  logic [2:0]  wq_aw_pointer;
  logic [2:0]  wq_w_pointer;
  logic [2:0]  wq_aw_lag;
  logic [2:0]  wq_w_lag;
  logic        wq_full;
  logic        aw_pop;
  logic        aw_valid_q;

  assign write_request = burst_valid & burst_write;
  assign wq_aw_lag = wq_push_pointer - wq_aw_pointer;
  assign wq_w_lag = wq_push_pointer - wq_w_pointer;
  assign wq_full = (wq_aw_lag == 3'd4) || (wq_w_lag == 3'd4);
  assign write_take = !wq_full && (|write_request);

  vhub_axi_round_robin #(
    .N(DMA_ENGINES)
  ) u_write_pick (
    .clk(clk),
    .reset(reset),
    .request(write_request),
    .advance(write_take),
    .grant(write_grant)
  );

  always_comb begin
    write_id = 4'd0;
    write_address = '0;
    write_beats = '0;
    write_first_beat = '0;
    write_last_bytes = '0;
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (write_grant[e]) begin
        write_id = 4'(e);
        write_address = burst_address[e];
        write_beats = burst_beats[e];
        write_first_beat = burst_first_beat[e];
        write_last_bytes = burst_last_bytes[e];
      end
    end
  end

  assign burst_ready = (read_take ? read_grant[DMA_ENGINES-1:0] : '0)
                     | (write_take ? write_grant : '0);

  always_ff @(posedge clk) begin
    if (write_take) begin
      wq_id[wq_push_pointer[1:0]] <= write_id;
      wq_address[wq_push_pointer[1:0]] <= write_address;
      wq_beats[wq_push_pointer[1:0]] <= write_beats;
      wq_first_beat[wq_push_pointer[1:0]] <= write_first_beat;
      wq_last_bytes[wq_push_pointer[1:0]] <= write_last_bytes;
    end
  end

  assign aw_pop = (wq_aw_lag != 3'd0) && (!aw_valid_q || aw_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      wq_push_pointer <= 3'd0;
      wq_aw_pointer <= 3'd0;
      aw_valid_q <= 1'b0;
    end else begin
      if (write_take)
        wq_push_pointer <= wq_push_pointer + 3'd1;
      if (aw_pop)
        wq_aw_pointer <= wq_aw_pointer + 3'd1;
      if (aw_pop)
        aw_valid_q <= 1'b1;
      else if (aw_fire)
        aw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      axi_awid <= wq_id[wq_aw_pointer[1:0]];
      axi_awaddr <= wq_address[wq_aw_pointer[1:0]];
      axi_awlen <= 8'(wq_beats[wq_aw_pointer[1:0]] - 7'd1);
    end
  end

  assign axi_awvalid = aw_valid_q && !quiesce;
  assign aw_fire = axi_awvalid && axi_awready;

  // W prefetch through pool requestor 2

  logic [5:0]   w_beat;
  logic [3:0]   w_entry_id;
  logic [6:0]   w_entry_beats;
  logic [5:0]   w_entry_first_beat;
  logic [5:0]   w_pool_beat;
  logic [27:0]  w_entry_pages;
  logic         w_entry_last;
  logic         w_issue;
  logic [2:0]   w_credit_used;
  logic         read_tag_last;
  logic [3:0]   read_tag_bytes;
  logic         data_tag_valid;
  logic         data_tag_last;
  logic [3:0]   data_tag_bytes;

  logic [127:0] w_fifo_data [4];
  logic         w_fifo_last [4];
  logic [3:0]   w_fifo_bytes [4];
  logic [1:0]   w_fifo_write_pointer;
  logic [1:0]   w_fifo_read_pointer;
  logic [2:0]   w_fifo_count;
  logic         w_pop;
  logic         w_valid_q;
  logic         w_head_last;
  logic [3:0]   w_head_bytes;

  assign w_entry_id = wq_id[wq_w_pointer[1:0]];
  assign w_entry_beats = wq_beats[wq_w_pointer[1:0]];
  assign w_entry_first_beat = wq_first_beat[wq_w_pointer[1:0]];
  assign w_pool_beat = w_entry_first_beat + w_beat;
  assign w_entry_last = ({1'b0, w_beat} == (w_entry_beats - 7'd1));

  always_comb begin
    w_entry_pages = '0;
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (w_entry_id == 4'(e))
        w_entry_pages = burst_pages[e];
    end
  end

  // A read is issued only when its beat has a FIFO place reserved, counting the two
  // reads still in the pool. With four places the FIFO never runs dry at one beat a cycle.
  assign w_credit_used = w_fifo_count + 3'(axi_rd_valid) + 3'(data_tag_valid);
  assign w_issue = (wq_w_lag != 3'd0) && (w_credit_used < 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      wq_w_pointer <= 3'd0;
      w_beat <= 6'd0;
      axi_rd_valid <= 1'b0;
      data_tag_valid <= 1'b0;
    end else begin
      axi_rd_valid <= w_issue;
      data_tag_valid <= axi_rd_valid;
      if (w_issue) begin
        if (w_entry_last) begin
          w_beat <= 6'd0;
          wq_w_pointer <= wq_w_pointer + 3'd1;
        end else begin
          w_beat <= w_beat + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_issue) begin
      axi_rd_addr <= {w_entry_pages[7 * w_pool_beat[5:4] +: 7], w_pool_beat[3:0]};
      read_tag_last <= w_entry_last;
      read_tag_bytes <= wq_last_bytes[wq_w_pointer[1:0]];
    end
    data_tag_last <= read_tag_last;
    data_tag_bytes <= read_tag_bytes;
  end

  // W FIFO
  always_ff @(posedge clk) begin
    if (data_tag_valid) begin
      w_fifo_data[w_fifo_write_pointer] <= axi_rd_data;
      w_fifo_last[w_fifo_write_pointer] <= data_tag_last;
      w_fifo_bytes[w_fifo_write_pointer] <= data_tag_bytes;
    end
  end

  assign w_pop = (w_fifo_count != 3'd0) && (!w_valid_q || w_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      w_fifo_write_pointer <= 2'd0;
      w_fifo_read_pointer <= 2'd0;
      w_fifo_count <= 3'd0;
      w_valid_q <= 1'b0;
    end else begin
      if (data_tag_valid)
        w_fifo_write_pointer <= w_fifo_write_pointer + 2'd1;
      if (w_pop)
        w_fifo_read_pointer <= w_fifo_read_pointer + 2'd1;
      w_fifo_count <= w_fifo_count + 3'(data_tag_valid) - 3'(w_pop);
      if (w_pop)
        w_valid_q <= 1'b1;
      else if (w_fire)
        w_valid_q <= 1'b0;
    end
  end

  assign w_head_last = w_fifo_last[w_fifo_read_pointer];
  assign w_head_bytes = w_fifo_bytes[w_fifo_read_pointer];

  // wlast is reset, since it frames the burst
  always_ff @(posedge clk) begin
    if (reset)
      axi_wlast <= 1'b0;
    else if (w_pop)
      axi_wlast <= w_head_last;
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      axi_wdata <= w_fifo_data[w_fifo_read_pointer];
      for (int i = 0; i < 16; i++)
        axi_wstrb[i] <= !w_head_last || (w_head_bytes == 4'd0) || (4'(i) < w_head_bytes);
    end
  end

  assign axi_wvalid = w_valid_q && !quiesce;
  assign w_fire = axi_wvalid && axi_wready;

  // Write responses

  logic b_valid_q;

  assign axi_bready = !quiesce;

  always_ff @(posedge clk) begin
    if (reset)
      b_valid_q <= 1'b0;
    else
      b_valid_q <= axi_bvalid && axi_bready;
    wr_done_id <= axi_bid;
    wr_done_resp <= axi_bresp;
  end

  assign wr_done_valid = b_valid_q;

  // Read data into the pool or to the fetcher

  logic         r_valid_q;
  logic [3:0]   r_id_q;
  logic [127:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic         r_to_fetcher;
  logic         r_to_engine;
  logic [5:0]   r_beat [DMA_ENGINES];
  logic [1:0]   r_worst [DMA_ENGINES];
  logic [5:0]   r_pool_beat;
  logic [27:0]  r_pages;
  logic [1:0]   r_engine_worst;
  logic [127:0] r_data_stage;

  assign axi_rready = !quiesce;

  always_ff @(posedge clk) begin
    if (reset)
      r_valid_q <= 1'b0;
    else
      r_valid_q <= axi_rvalid && axi_rready;
    r_id_q <= axi_rid;
    r_data_q <= axi_rdata;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
  end

  assign r_to_fetcher = r_valid_q && (r_id_q == FETCH_ID);
  assign r_to_engine = r_valid_q && (r_id_q < 4'(DMA_ENGINES));

  always_comb begin
    r_pool_beat = '0;
    r_pages = '0;
    r_engine_worst = '0;
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (r_id_q == 4'(e)) begin
        r_pool_beat = r_beat[e];
        r_pages = burst_pages[e];
        r_engine_worst = r_worst[e];
      end
    end
  end

  // Running beat count per engine, restarted by the first burst of each transfer
  always_ff @(posedge clk) begin
    for (int e = 0; e < DMA_ENGINES; e++) begin
      if (reset) begin
        r_beat[e] <= 6'd0;
        r_worst[e] <= 2'b00;
      end else if (read_take && read_grant[e] && (burst_first_beat[e] == 6'd0)) begin
        r_beat[e] <= 6'd0;
        r_worst[e] <= 2'b00;
      end else if (r_to_engine && (r_id_q == 4'(e))) begin
        r_beat[e] <= r_beat[e] + 6'd1;
        r_worst[e] <= r_last_q ? 2'b00 : worse(r_worst[e], r_resp_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wr_valid <= 1'b0;
      fetch_r_valid <= 1'b0;
      rd_done_valid <= 1'b0;
    end else begin
      axi_wr_valid <= r_to_engine;
      fetch_r_valid <= r_to_fetcher;
      rd_done_valid <= r_to_engine && r_last_q;
    end
    axi_wr_addr <= {r_pages[7 * r_pool_beat[5:4] +: 7], r_pool_beat[3:0]};
    r_data_stage <= r_data_q;
    fetch_r_resp <= r_resp_q;
    rd_done_id <= r_id_q;
    rd_done_resp <= worse(r_engine_worst, r_resp_q);
  end

  assign axi_wr_data = r_data_stage;
  assign fetch_r_data = r_data_stage;

endmodule
