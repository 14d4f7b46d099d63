// One linked list of response scheduler entries (the due or the late list), head and tail held here
//
// The links live in the scheduler's link memory: an entry's word holds its successor and its own deadline, and is
// written when a successor is appended. We hold the head's successor and deadline once they are known, from the
// append itself or from a fetch of the head's word, so the head can be taken one cycle after the fetch returns.
module cx_scheduler_list (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [9:0]  now_slot,

  // append a chain first..last, the last one's deadline given, and whether first and last differ
  input  logic        append,
  input  logic [8:0]  append_first,
  input  logic [8:0]  append_last,
  input  logic        append_chain,
  input  logic [9:0]  append_deadline,
  output logic        link_write,
  output logic [8:0]  link_address,
  output logic [17:0] link_data,

  // take the head
  input  logic        pop,
  output logic        poppable,
  output logic [8:0]  head,
  output logic [9:0]  head_deadline,

  // fetch of the head's link word, data the cycle after the grant
  output logic        fetch_request,
  output logic [8:0]  fetch_address,
  input  logic        fetch_grant,
  input  logic [17:0] fetch_data,
  input  logic        fetch_spoiled
);

  logic       valid;
  logic [8:0] tail;
  logic [9:0] tail_deadline;
  logic       known;
  logic [8:0] head_next;
  logic [9:0] known_deadline;
  logic       fetching;
  logic [8:0] fetch_entry;
  logic       single;
  logic       remains;
  logic [9:0] fetched_deadline;

  // Deadlines are stored as their low nine bits and lie at most 511 slots before now_slot
  assign fetched_deadline = now_slot - 10'({1'b0, now_slot[8:0] - fetch_data[8:0]});

  assign single        = valid && head == tail;
  assign poppable      = valid && (single || known);
  assign head_deadline = single ? tail_deadline : known_deadline;
  assign remains       = valid && !(pop && single);

  // A chain lands behind the tail. When the only entry leaves in the same cycle the write is harmless.
  assign link_write   = append && valid;
  assign link_address = tail;
  assign link_data    = {append_first, tail_deadline[8:0]};

  // The new head is fetched in the cycle it takes over, the first of a chain in the cycle it lands in an empty list
  always_comb begin
    if (pop) begin
      fetch_address = head_next;
      fetch_request = remains && head_next != tail;
    end else if (append && !valid) begin
      fetch_address = append_first;
      fetch_request = append_chain;
    end else begin
      fetch_address = head;
      fetch_request = valid && !single && !known && !fetching;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      valid    <= 1'b0;
      known    <= 1'b0;
      fetching <= 1'b0;
    end else begin
      fetching <= fetch_request && fetch_grant;
      if (fetch_request && fetch_grant)
        fetch_entry <= fetch_address;

      if (append && !remains) begin
        valid         <= 1'b1;
        head          <= append_first;
        tail          <= append_last;
        tail_deadline <= append_deadline;
        known         <= 1'b0;
      end else if (append) begin
        tail          <= append_last;
        tail_deadline <= append_deadline;
        if (pop) begin
          head <= head_next;
          if (head_next == tail) begin
            known          <= 1'b1;
            head_next      <= append_first;
            known_deadline <= tail_deadline;
          end else begin
            known <= 1'b0;
          end
        end else if (single) begin
          known          <= 1'b1;
          head_next      <= append_first;
          known_deadline <= tail_deadline;
        end else if (fetching && !known && fetch_entry == head && !fetch_spoiled) begin
          known          <= 1'b1;
          head_next      <= fetch_data[17:9];
          known_deadline <= fetched_deadline;
        end
      end else if (pop) begin
        if (single) begin
          valid <= 1'b0;
        end else begin
          head  <= head_next;
          known <= 1'b0;
        end
      end else if (fetching && !known && fetch_entry == head && valid && !fetch_spoiled) begin
        known          <= 1'b1;
        head_next      <= fetch_data[17:9];
        known_deadline <= fetched_deadline;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (reset_n && append)
      assert (append_chain == (append_first != append_last))
        else $error("cx_scheduler_list: chain %0d..%0d appended as %0s", append_first, append_last,
                    append_chain ? "a chain" : "one entry");
`endif

endmodule
