module spm_hub
  import spm_pkg::*;
(
  input  logic clk,
  input  logic reset_sync_n,
  input  logic rst_n,
  input  logic test_mode,

  input  logic         forward_valid,
  input  logic         forward_write,
  input  logic [2:0]   forward_partition,
  input  logic [1:0]   forward_sub_bank,
  input  logic [8:0]   forward_line,
  input  logic [127:0] forward_wdata,
  input  logic [3:0]   forward_op_id,
  input  logic         forward_acquire,
  input  logic         forward_release,
  output logic         hub_release,
  output logic         credits_home,

  output logic [7:0]   req_valid,
  output logic         req_write,
  output logic [1:0]   req_sub_bank,
  output logic [8:0]   req_line,
  output logic [127:0] req_wdata,
  output logic [3:0]   req_op_id,
  output logic         req_acquire,
  output logic         req_release,
  input  logic [7:0]   req_credit,

  input  logic [7:0]   rsp_avail,
  output logic [7:0]   rsp_pop,
  output logic         return_row,
  output logic         return_column,
  input  logic [127:0] west_rdata,
  input  logic [127:0] east_rdata,
  output logic         return_valid,
  output logic [127:0] return_rdata
);

  localparam int REQUEST_BITS = 146;
  localparam int BACKING_ENTRIES = 3;
  localparam int ORDER_ENTRIES = 8;
  localparam logic [2:0] CREDITS = 3'(QUEUE_DEPTH);

  // local reset stages, timed as in the port stage
  logic reset_n;

  spm_reset_stage #(
    .STAGES(3)
  ) u_reset_stage (
    .clk        (clk),
    .reset_in_n (reset_sync_n),
    .reset_raw_n(rst_n),
    .test_mode  (test_mode),
    .early_n    (),
    .reset_out_n(reset_n)
  );

  // request buffer
  logic                    head_valid;
  logic [REQUEST_BITS-1:0] head_data;
  logic [7:0]              head_target;
  logic                    issue;

  spm_hub_queue #(
    .WIDTH(REQUEST_BITS),
    .BACKING(BACKING_ENTRIES)
  ) u_request_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .push          (forward_valid),
    .push_partition(forward_partition),
    .push_data     ({forward_write, forward_sub_bank, forward_line, forward_wdata, forward_op_id, forward_acquire,
                     forward_release}),
    .pop           (issue),
    .head_valid    (head_valid),
    .head_target   (head_target),
    .head_data     (head_data)
  );

  assign {req_write, req_sub_bank, req_line, req_wdata, req_op_id, req_acquire, req_release} = head_data;

  // credit check
  // Returned credits are registered before they count, so that no path runs from a partition's credit
  // pin to a request pin in one cycle. The credit loop is then four cycles against four queue entries.
  logic [7:0]      credit_in_q;
  logic [7:0][2:0] credit_count;
  logic [7:0][2:0] credit_count_next;
  logic [7:0]      credit_ok;
  logic            head_go;
  logic            order_room;

  // a read waits while the order queue is full
  assign head_go = head_valid && (req_write || order_room);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_ok[p] = credit_count[p] != 3'd0 || credit_in_q[p];
      req_valid[p] = head_go && head_target[p] && credit_ok[p];
      credit_count_next[p] = credit_count[p];
      if (req_valid[p] && !credit_in_q[p]) begin
        credit_count_next[p] = credit_count[p] - 3'd1;
      end else if (!req_valid[p] && credit_in_q[p]) begin
        credit_count_next[p] = credit_count[p] + 3'd1;
      end
    end
  end

  assign issue = head_go && |(head_target & credit_ok);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in_q <= '0;
      for (int p = 0; p < 8; p++) begin
        credit_count[p] <= CREDITS;
      end
      hub_release <= 1'b0;
      credits_home <= 1'b1;
    end else begin
      credit_in_q <= req_credit;
      credit_count <= credit_count_next;
      hub_release <= issue;
      credits_home <= credit_count_next == {8{CREDITS}};
    end
  end

  // read order
  logic [2:0] head_partition;
  logic [7:0] order_head;
  logic [7:0] pop_now;
  logic       pop_any;

  always_comb begin
    head_partition = '0;
    for (int p = 0; p < 8; p++) begin
      if (head_target[p]) begin
        head_partition = head_partition | 3'(p);
      end
    end
  end

  spm_order_queue #(
    .DEPTH(ORDER_ENTRIES)
  ) u_order_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .push          (issue && !req_write),
    .push_partition(head_partition),
    .pop           (pop_any),
    .head_select   (order_head),
    .room          (order_room)
  );

  // pops in issue order, counting an availability that arrives in the same cycle
  logic [7:0][1:0] avail_count;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pop_now[p] = order_head[p] && (avail_count[p] != 2'd0 || rsp_avail[p]);
    end
  end

  assign pop_any = |pop_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      avail_count <= '0;
      rsp_pop <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (rsp_avail[p] && !pop_now[p]) begin
          avail_count[p] <= avail_count[p] + 2'd1;
        end else if (!rsp_avail[p] && pop_now[p]) begin
          avail_count[p] <= avail_count[p] - 2'd1;
        end
      end
      rsp_pop <= pop_now;
    end
  end

  // The select keeps its own registers, in binary, so that each pop flop drives only its partition pin.
  logic [2:0] pop_partition;
  logic       select_valid;
  logic       select_half;

  always_comb begin
    pop_partition = '0;
    for (int p = 0; p < 8; p++) begin
      if (order_head[p]) begin
        pop_partition = pop_partition | 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pop_any;
    end
  end

  always_ff @(posedge clk) begin
    select_half <= pop_partition[1];
  end

  // The row and column stages take their index bits from the order-queue head rather than from the pop,
  // so that the bits start from flops and cross half the spine early in cycle 5.
  assign return_row = pop_partition[2];
  assign return_column = pop_partition[0];

  // half select into the hub response register
  logic [127:0] half_rdata;

  assign half_rdata = select_half ? east_rdata : west_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_rdata <= half_rdata & {128{select_valid}};
  end

endmodule
