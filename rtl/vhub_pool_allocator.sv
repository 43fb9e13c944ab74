// Page allocator of the pool. A free map of the 128 pages feeds two
// registered next-free pages, port A from the lowest free page and port B
// from the highest, so the two never collide unless one page is left, which
// goes to A and passes to B when B has none. Pages held in the next-free registers are already out of the
// map. A count of the map's pages tells when it is empty or down to one page,
// so the search result only has to clear its own bit. The next pointers chain
// the pages of a packet.
module vhub_pool_allocator (
  input  logic       clk,
  input  logic       reset,
  input  logic       alloc_a_take,
  output logic [6:0] alloc_a_page,
  output logic       alloc_a_valid,
  input  logic       link_a_valid,
  input  logic [6:0] link_a_from,
  input  logic [6:0] link_a_to,
  input  logic       alloc_b_take,
  output logic [6:0] alloc_b_page,
  output logic       alloc_b_valid,
  input  logic       link_b_valid,
  input  logic [6:0] link_b_from,
  input  logic [6:0] link_b_to,
  input  logic       free_valid,
  input  logic [6:0] free_page,
  input  logic [6:0] next_query_tx,
  output logic [6:0] next_page_tx,
  input  logic [6:0] next_query_ctx,
  output logic [6:0] next_page_ctx,
  output logic [7:0] free_pages
);

  localparam int PAGES = vhub_pkg::PAGES;

  logic [PAGES-1:0]      free_map;
  logic [7:0]            map_count;
  logic [PAGES-1:0]      lowest;
  logic [PAGES-1:0]      highest;
  logic                  any_free;
  logic                  one_left;
  logic                  refill_a;
  logic                  refill_b;
  logic                  give_a;
  logic                  give_b;
  logic                  hand_over;
  logic [PAGES-1:0]      freed;
  logic [PAGES-1:0][6:0] next_pointer;

  // Lowest and highest set bits as one-hot vectors
  function automatic logic [PAGES-1:0] lowest_one(input logic [PAGES-1:0] bits);
    logic [PAGES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < PAGES; step = step * 2)
      below = below | (below << step);
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [PAGES-1:0] highest_one(input logic [PAGES-1:0] bits);
    logic [PAGES-1:0] above;
    above = bits >> 1;
    for (int step = 1; step < PAGES; step = step * 2)
      above = above | (above >> step);
    highest_one = bits & ~above;
  endfunction

  function automatic logic [6:0] encode(input logic [PAGES-1:0] onehot);
    encode = 7'd0;
    for (int i = 0; i < PAGES; i++)
      if (onehot[i])
        encode = encode | 7'(i);
  endfunction

  // Search
  assign lowest = lowest_one(free_map);
  assign highest = highest_one(free_map);
  assign any_free = map_count != 8'd0;
  assign one_left = map_count == 8'd1;

  assign refill_a = !alloc_a_valid || alloc_a_take;
  assign refill_b = !alloc_b_valid || alloc_b_take;
  assign give_a = refill_a && any_free;
  assign give_b = refill_b && any_free && !(one_left && give_a);

  // Port B takes port A's page when the map has none for it. With every share in use the
  // last free page can sit in port A while the receive side, whose share is full, never
  // takes it, and an IN transfer that is owed that page would wait.
  assign hand_over = !alloc_b_valid && !give_b && alloc_a_valid && !alloc_a_take;

  // Free map
  always_comb begin
    freed = '0;
    if (free_valid)
      freed[free_page] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      free_map <= '1;
    else
      free_map <= (free_map & ~(lowest & {PAGES{give_a}}) & ~(highest & {PAGES{give_b}})) | freed;
  end

  always_ff @(posedge clk) begin
    if (reset)
      map_count <= 8'(PAGES);
    else
      map_count <= map_count + 8'(free_valid) - 8'(give_a) - 8'(give_b);
  end

  // Next free page of each port
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_a_valid <= 1'b0;
      alloc_b_valid <= 1'b0;
    end else begin
      if (refill_a)
        alloc_a_valid <= give_a;
      if (hand_over)
        alloc_a_valid <= 1'b0;
      if (refill_b)
        alloc_b_valid <= give_b || hand_over;
    end
  end

  always_ff @(posedge clk) begin
    if (give_a)
      alloc_a_page <= encode(lowest);
    if (give_b)
      alloc_b_page <= encode(highest);
    else if (hand_over)
      alloc_b_page <= alloc_a_page;
  end

  // Free page count, including the two next-free pages
  always_ff @(posedge clk) begin
    if (reset)
      free_pages <= 8'(PAGES);
    else
      free_pages <= free_pages + 8'(free_valid) - 8'(alloc_a_take) - 8'(alloc_b_take);
  end

  // Next pointers, written only by the links and read only after a link
  always_ff @(posedge clk) begin
    if (link_a_valid)
      next_pointer[link_a_from] <= link_a_to;
    if (link_b_valid)
      next_pointer[link_b_from] <= link_b_to;
  end

  assign next_page_tx = next_pointer[next_query_tx];
  assign next_page_ctx = next_pointer[next_query_ctx];

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (alloc_a_take)
        assert (alloc_a_valid && !free_map[alloc_a_page]) else $error("pool: port A took page %0d that is not free", alloc_a_page);
      if (alloc_b_take)
        assert (alloc_b_valid && !free_map[alloc_b_page]) else $error("pool: port B took page %0d that is not free", alloc_b_page);
      if (alloc_a_valid && alloc_b_valid)
        assert (alloc_a_page != alloc_b_page) else $error("pool: page %0d offered on both ports", alloc_a_page);
      if (free_valid) begin
        assert (!free_map[free_page]) else $error("pool: free of page %0d, which is free", free_page);
        assert (!(alloc_a_valid && alloc_a_page == free_page)) else $error("pool: free of page %0d, the next free page of port A", free_page);
        assert (!(alloc_b_valid && alloc_b_page == free_page)) else $error("pool: free of page %0d, the next free page of port B", free_page);
      end
      if (link_a_valid && link_b_valid)
        assert (link_a_from != link_b_from) else $error("pool: two links from page %0d", link_a_from);
    end
  end

endmodule
