module spm_top
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // mat0
  input  logic         mat0_req_valid,
  output logic         mat0_req_ready,
  input  logic         mat0_req_write,
  input  logic [13:0]  mat0_req_addr,
  input  logic [127:0] mat0_req_wdata,
  input  logic [3:0]   mat0_req_op_id,
  input  logic         mat0_req_acquire,
  input  logic         mat0_req_release,
  output logic         mat0_rsp_valid,
  output logic [127:0] mat0_rsp_rdata,
  output logic         mat0_idle,

  // mat1
  input  logic         mat1_req_valid,
  output logic         mat1_req_ready,
  input  logic         mat1_req_write,
  input  logic [13:0]  mat1_req_addr,
  input  logic [127:0] mat1_req_wdata,
  input  logic [3:0]   mat1_req_op_id,
  input  logic         mat1_req_acquire,
  input  logic         mat1_req_release,
  output logic         mat1_rsp_valid,
  output logic [127:0] mat1_rsp_rdata,
  output logic         mat1_idle,

  // vec
  input  logic         vec_req_valid,
  output logic         vec_req_ready,
  input  logic         vec_req_write,
  input  logic [13:0]  vec_req_addr,
  input  logic [127:0] vec_req_wdata,
  input  logic [3:0]   vec_req_op_id,
  input  logic         vec_req_acquire,
  input  logic         vec_req_release,
  output logic         vec_rsp_valid,
  output logic [127:0] vec_rsp_rdata,
  output logic         vec_idle,

  // dma
  input  logic         dma_req_valid,
  output logic         dma_req_ready,
  input  logic         dma_req_write,
  input  logic [13:0]  dma_req_addr,
  input  logic [127:0] dma_req_wdata,
  input  logic [3:0]   dma_req_op_id,
  input  logic         dma_req_acquire,
  input  logic         dma_req_release,
  output logic         dma_rsp_valid,
  output logic [127:0] dma_rsp_rdata,
  output logic         dma_idle,

  // register ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_hop,
  input  logic [3:0]  ring_in_register,
  input  logic [23:0] ring_in_data,
  input  logic [1:0]  ring_in_status,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_hop,
  output logic [3:0]  ring_out_register,
  output logic [23:0] ring_out_data,
  output logic [1:0]  ring_out_status,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  // reset synchronizers
  // Every flop behind the ports takes and leaves reset at the fourth edge after the synchronizer output
  // changes. The partitions add two stages of their own behind a pin flop here, and each top unit
  // has three local stages, so that no reset net spans the die in one cycle.
  logic reset_sync_n;
  logic ring_reset_sync_n;

  spm_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_sync_n)
  );

  spm_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(ring_reset_sync_n)
  );

  // partition reset pins
  logic [7:0] partition_rst_n;
  logic [7:0] partition_ring_rst_n;

  for (genvar p = 0; p < 8; p++) begin : gen_partition_reset
    spm_reset_stage #(
      .STAGES(1)
    ) u_reset_pin (
      .clk        (clk),
      .reset_in_n (reset_sync_n),
      .reset_raw_n(rst_n),
      .test_mode  (test_mode),
      .early_n    (),
      .reset_out_n(partition_rst_n[p])
    );

    spm_reset_stage #(
      .STAGES(1)
    ) u_ring_reset_pin (
      .clk        (ring_clk),
      .reset_in_n (ring_reset_sync_n),
      .reset_raw_n(ring_rst_n),
      .test_mode  (test_mode),
      .early_n    (),
      .reset_out_n(partition_ring_rst_n[p])
    );
  end

  // top node resets
  logic reset_n;
  logic ring_reset_n;
  logic ring_reset_early_n;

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

  spm_reset_stage #(
    .STAGES(3)
  ) u_ring_reset_stage (
    .clk        (ring_clk),
    .reset_in_n (ring_reset_sync_n),
    .reset_raw_n(ring_rst_n),
    .test_mode  (test_mode),
    .early_n    (ring_reset_early_n),
    .reset_out_n(ring_reset_n)
  );

  // ring words are taken only while every ring node is out of reset
  logic ring_in_taken;

  always_ff @(posedge ring_clk) begin
    ring_in_ready <= ring_reset_early_n;
  end

  assign ring_in_taken = ring_in_valid & ring_in_ready;

  // ports accept once every partition has finished its clear walk
  logic [7:0] walk_done;
  logic [7:0] walk_done_q;
  logic       accept_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_done_q <= '0;
      accept_enable <= 1'b0;
    end else begin
      walk_done_q <= walk_done;
      accept_enable <= &walk_done_q;
    end
  end

  // tile pitch and top ring node
  logic [3:0]       tile_pitch;
  logic [1:0][23:0] core_read_data;
  logic             core_write_valid;
  logic [3:0]       core_write_register;
  logic [23:0]      core_write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_pitch <= '0;
    end else if (core_write_valid && core_write_register == REG_TILE_PITCH) begin
      tile_pitch <= core_write_data[3:0];
    end
  end

  assign core_read_data[REG_TILE_PITCH] = {20'd0, tile_pitch};
  assign core_read_data[REG_TOP_STATUS] = {15'd0, walk_done_q, accept_enable};

  // ring order: top node, then partitions 0 to 7
  logic [8:0]       ring_valid;
  logic [8:0]       ring_write;
  logic [8:0][3:0]  ring_hop;
  logic [8:0][3:0]  ring_register;
  logic [8:0][23:0] ring_data;
  logic [8:0][1:0]  ring_status;

  // TOP_STATUS is the widest top register
  spm_ring_node #(
    .REGISTERS (2),
    .VALUE_BITS(9)
  ) u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in_valid      (ring_in_taken),
    .ring_in_write      (ring_in_write),
    .ring_in_hop        (ring_in_hop),
    .ring_in_register   (ring_in_register),
    .ring_in_data       (ring_in_data),
    .ring_in_status     (ring_in_status),
    .ring_out_valid     (ring_valid[0]),
    .ring_out_write     (ring_write[0]),
    .ring_out_hop       (ring_hop[0]),
    .ring_out_register  (ring_register[0]),
    .ring_out_data      (ring_data[0]),
    .ring_out_status    (ring_status[0]),
    .clk                (clk),
    .reset_n            (reset_n),
    .core_active        (reset_n),
    .core_read_data     (core_read_data),
    .core_write_valid   (core_write_valid),
    .core_write_register(core_write_register),
    .core_write_data    (core_write_data)
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_write = ring_write[8];
  assign ring_out_hop = ring_hop[8];
  assign ring_out_register = ring_register[8];
  assign ring_out_data = ring_data[8];
  assign ring_out_status = ring_status[8];

  // spine wiring, indexed by partition port (0 mat0, 1 mat1, 2 vec, 3 dma)
  logic [3:0]             forward_valid;
  logic [3:0]             forward_write;
  logic [3:0][2:0]        forward_partition;
  logic [3:0][1:0]        forward_sub_bank;
  logic [3:0][8:0]        forward_line;
  logic [3:0][127:0]      forward_wdata;
  logic [3:0][3:0]        forward_op_id;
  logic [3:0]             forward_acquire;
  logic [3:0]             forward_release;
  logic [3:0]             hub_release;
  logic [3:0]             credits_home;
  logic [3:0][7:0]        req_valid;
  logic [3:0]             req_write;
  logic [3:0][1:0]        req_sub_bank;
  logic [3:0][8:0]        req_line;
  logic [3:0][127:0]      req_wdata;
  logic [3:0][3:0]        req_op_id;
  logic [3:0]             req_acquire;
  logic [3:0]             req_release;
  logic [3:0][7:0]        req_credit;
  logic [3:0][7:0]        rsp_avail;
  logic [3:0][7:0]        rsp_pop;
  logic [3:0][7:0]        rsp_valid;
  logic [3:0][7:0][127:0] rsp_rdata;
  logic [3:0]             return_row;
  logic [3:0]             return_column;
  logic [3:0][127:0]      west_rdata;
  logic [3:0][127:0]      east_rdata;
  logic [3:0]             return_valid;
  logic [3:0][127:0]      return_rdata;

  // mat0 port stage and hub
  spm_port_stage u_port_mat0 (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .accept_enable    (accept_enable),
    .tile_pitch       (tile_pitch),
    .req_valid        (mat0_req_valid),
    .req_ready        (mat0_req_ready),
    .req_write        (mat0_req_write),
    .req_addr         (mat0_req_addr),
    .req_wdata        (mat0_req_wdata),
    .req_op_id        (mat0_req_op_id),
    .req_acquire      (mat0_req_acquire),
    .req_release      (mat0_req_release),
    .rsp_valid        (mat0_rsp_valid),
    .rsp_rdata        (mat0_rsp_rdata),
    .idle             (mat0_idle),
    .forward_valid    (forward_valid[0]),
    .forward_write    (forward_write[0]),
    .forward_partition(forward_partition[0]),
    .forward_sub_bank (forward_sub_bank[0]),
    .forward_line     (forward_line[0]),
    .forward_wdata    (forward_wdata[0]),
    .forward_op_id    (forward_op_id[0]),
    .forward_acquire  (forward_acquire[0]),
    .forward_release  (forward_release[0]),
    .hub_release      (hub_release[0]),
    .credits_home     (credits_home[0]),
    .return_valid     (return_valid[0]),
    .return_rdata     (return_rdata[0])
  );

  spm_hub u_hub_mat0 (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .forward_valid    (forward_valid[0]),
    .forward_write    (forward_write[0]),
    .forward_partition(forward_partition[0]),
    .forward_sub_bank (forward_sub_bank[0]),
    .forward_line     (forward_line[0]),
    .forward_wdata    (forward_wdata[0]),
    .forward_op_id    (forward_op_id[0]),
    .forward_acquire  (forward_acquire[0]),
    .forward_release  (forward_release[0]),
    .hub_release      (hub_release[0]),
    .credits_home     (credits_home[0]),
    .req_valid        (req_valid[0]),
    .req_write        (req_write[0]),
    .req_sub_bank     (req_sub_bank[0]),
    .req_line         (req_line[0]),
    .req_wdata        (req_wdata[0]),
    .req_op_id        (req_op_id[0]),
    .req_acquire      (req_acquire[0]),
    .req_release      (req_release[0]),
    .req_credit       (req_credit[0]),
    .rsp_avail        (rsp_avail[0]),
    .rsp_pop          (rsp_pop[0]),
    .return_row       (return_row[0]),
    .return_column    (return_column[0]),
    .west_rdata       (west_rdata[0]),
    .east_rdata       (east_rdata[0]),
    .return_valid     (return_valid[0]),
    .return_rdata     (return_rdata[0])
  );

  // mat1 port stage and hub
  spm_port_stage u_port_mat1 (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .accept_enable    (accept_enable),
    .tile_pitch       (tile_pitch),
    .req_valid        (mat1_req_valid),
    .req_ready        (mat1_req_ready),
    .req_write        (mat1_req_write),
    .req_addr         (mat1_req_addr),
    .req_wdata        (mat1_req_wdata),
    .req_op_id        (mat1_req_op_id),
    .req_acquire      (mat1_req_acquire),
    .req_release      (mat1_req_release),
    .rsp_valid        (mat1_rsp_valid),
    .rsp_rdata        (mat1_rsp_rdata),
    .idle             (mat1_idle),
    .forward_valid    (forward_valid[1]),
    .forward_write    (forward_write[1]),
    .forward_partition(forward_partition[1]),
    .forward_sub_bank (forward_sub_bank[1]),
    .forward_line     (forward_line[1]),
    .forward_wdata    (forward_wdata[1]),
    .forward_op_id    (forward_op_id[1]),
    .forward_acquire  (forward_acquire[1]),
    .forward_release  (forward_release[1]),
    .hub_release      (hub_release[1]),
    .credits_home     (credits_home[1]),
    .return_valid     (return_valid[1]),
    .return_rdata     (return_rdata[1])
  );

  spm_hub u_hub_mat1 (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .forward_valid    (forward_valid[1]),
    .forward_write    (forward_write[1]),
    .forward_partition(forward_partition[1]),
    .forward_sub_bank (forward_sub_bank[1]),
    .forward_line     (forward_line[1]),
    .forward_wdata    (forward_wdata[1]),
    .forward_op_id    (forward_op_id[1]),
    .forward_acquire  (forward_acquire[1]),
    .forward_release  (forward_release[1]),
    .hub_release      (hub_release[1]),
    .credits_home     (credits_home[1]),
    .req_valid        (req_valid[1]),
    .req_write        (req_write[1]),
    .req_sub_bank     (req_sub_bank[1]),
    .req_line         (req_line[1]),
    .req_wdata        (req_wdata[1]),
    .req_op_id        (req_op_id[1]),
    .req_acquire      (req_acquire[1]),
    .req_release      (req_release[1]),
    .req_credit       (req_credit[1]),
    .rsp_avail        (rsp_avail[1]),
    .rsp_pop          (rsp_pop[1]),
    .return_row       (return_row[1]),
    .return_column    (return_column[1]),
    .west_rdata       (west_rdata[1]),
    .east_rdata       (east_rdata[1]),
    .return_valid     (return_valid[1]),
    .return_rdata     (return_rdata[1])
  );

  // vec port stage and hub
  spm_port_stage u_port_vec (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .accept_enable    (accept_enable),
    .tile_pitch       (tile_pitch),
    .req_valid        (vec_req_valid),
    .req_ready        (vec_req_ready),
    .req_write        (vec_req_write),
    .req_addr         (vec_req_addr),
    .req_wdata        (vec_req_wdata),
    .req_op_id        (vec_req_op_id),
    .req_acquire      (vec_req_acquire),
    .req_release      (vec_req_release),
    .rsp_valid        (vec_rsp_valid),
    .rsp_rdata        (vec_rsp_rdata),
    .idle             (vec_idle),
    .forward_valid    (forward_valid[2]),
    .forward_write    (forward_write[2]),
    .forward_partition(forward_partition[2]),
    .forward_sub_bank (forward_sub_bank[2]),
    .forward_line     (forward_line[2]),
    .forward_wdata    (forward_wdata[2]),
    .forward_op_id    (forward_op_id[2]),
    .forward_acquire  (forward_acquire[2]),
    .forward_release  (forward_release[2]),
    .hub_release      (hub_release[2]),
    .credits_home     (credits_home[2]),
    .return_valid     (return_valid[2]),
    .return_rdata     (return_rdata[2])
  );

  spm_hub u_hub_vec (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .forward_valid    (forward_valid[2]),
    .forward_write    (forward_write[2]),
    .forward_partition(forward_partition[2]),
    .forward_sub_bank (forward_sub_bank[2]),
    .forward_line     (forward_line[2]),
    .forward_wdata    (forward_wdata[2]),
    .forward_op_id    (forward_op_id[2]),
    .forward_acquire  (forward_acquire[2]),
    .forward_release  (forward_release[2]),
    .hub_release      (hub_release[2]),
    .credits_home     (credits_home[2]),
    .req_valid        (req_valid[2]),
    .req_write        (req_write[2]),
    .req_sub_bank     (req_sub_bank[2]),
    .req_line         (req_line[2]),
    .req_wdata        (req_wdata[2]),
    .req_op_id        (req_op_id[2]),
    .req_acquire      (req_acquire[2]),
    .req_release      (req_release[2]),
    .req_credit       (req_credit[2]),
    .rsp_avail        (rsp_avail[2]),
    .rsp_pop          (rsp_pop[2]),
    .return_row       (return_row[2]),
    .return_column    (return_column[2]),
    .west_rdata       (west_rdata[2]),
    .east_rdata       (east_rdata[2]),
    .return_valid     (return_valid[2]),
    .return_rdata     (return_rdata[2])
  );

  // dma port stage and hub
  spm_port_stage u_port_dma (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .accept_enable    (accept_enable),
    .tile_pitch       (tile_pitch),
    .req_valid        (dma_req_valid),
    .req_ready        (dma_req_ready),
    .req_write        (dma_req_write),
    .req_addr         (dma_req_addr),
    .req_wdata        (dma_req_wdata),
    .req_op_id        (dma_req_op_id),
    .req_acquire      (dma_req_acquire),
    .req_release      (dma_req_release),
    .rsp_valid        (dma_rsp_valid),
    .rsp_rdata        (dma_rsp_rdata),
    .idle             (dma_idle),
    .forward_valid    (forward_valid[3]),
    .forward_write    (forward_write[3]),
    .forward_partition(forward_partition[3]),
    .forward_sub_bank (forward_sub_bank[3]),
    .forward_line     (forward_line[3]),
    .forward_wdata    (forward_wdata[3]),
    .forward_op_id    (forward_op_id[3]),
    .forward_acquire  (forward_acquire[3]),
    .forward_release  (forward_release[3]),
    .hub_release      (hub_release[3]),
    .credits_home     (credits_home[3]),
    .return_valid     (return_valid[3]),
    .return_rdata     (return_rdata[3])
  );

  spm_hub u_hub_dma (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .forward_valid    (forward_valid[3]),
    .forward_write    (forward_write[3]),
    .forward_partition(forward_partition[3]),
    .forward_sub_bank (forward_sub_bank[3]),
    .forward_line     (forward_line[3]),
    .forward_wdata    (forward_wdata[3]),
    .forward_op_id    (forward_op_id[3]),
    .forward_acquire  (forward_acquire[3]),
    .forward_release  (forward_release[3]),
    .hub_release      (hub_release[3]),
    .credits_home     (credits_home[3]),
    .req_valid        (req_valid[3]),
    .req_write        (req_write[3]),
    .req_sub_bank     (req_sub_bank[3]),
    .req_line         (req_line[3]),
    .req_wdata        (req_wdata[3]),
    .req_op_id        (req_op_id[3]),
    .req_acquire      (req_acquire[3]),
    .req_release      (req_release[3]),
    .req_credit       (req_credit[3]),
    .rsp_avail        (rsp_avail[3]),
    .rsp_pop          (rsp_pop[3]),
    .return_row       (return_row[3]),
    .return_column    (return_column[3]),
    .west_rdata       (west_rdata[3]),
    .east_rdata       (east_rdata[3]),
    .return_valid     (return_valid[3]),
    .return_rdata     (return_rdata[3])
  );

  // return merge
  // These names must stay out of the hub fences' instance pattern, so that the stages are placed along
  // the spine beside their partitions and each half enters the hub as one bus.
  spm_return_merge u_return_merge_mat0_west (
    .clk          (clk),
    .return_row   (return_row[0]),
    .return_column(return_column[0]),
    .south_rdata  (rsp_rdata[0][1:0]),
    .north_rdata  (rsp_rdata[0][5:4]),
    .half_rdata   (west_rdata[0])
  );

  spm_return_merge u_return_merge_mat0_east (
    .clk          (clk),
    .return_row   (return_row[0]),
    .return_column(return_column[0]),
    .south_rdata  (rsp_rdata[0][3:2]),
    .north_rdata  (rsp_rdata[0][7:6]),
    .half_rdata   (east_rdata[0])
  );

  spm_return_merge u_return_merge_mat1_west (
    .clk          (clk),
    .return_row   (return_row[1]),
    .return_column(return_column[1]),
    .south_rdata  (rsp_rdata[1][1:0]),
    .north_rdata  (rsp_rdata[1][5:4]),
    .half_rdata   (west_rdata[1])
  );

  spm_return_merge u_return_merge_mat1_east (
    .clk          (clk),
    .return_row   (return_row[1]),
    .return_column(return_column[1]),
    .south_rdata  (rsp_rdata[1][3:2]),
    .north_rdata  (rsp_rdata[1][7:6]),
    .half_rdata   (east_rdata[1])
  );

  spm_return_merge u_return_merge_vec_west (
    .clk          (clk),
    .return_row   (return_row[2]),
    .return_column(return_column[2]),
    .south_rdata  (rsp_rdata[2][1:0]),
    .north_rdata  (rsp_rdata[2][5:4]),
    .half_rdata   (west_rdata[2])
  );

  spm_return_merge u_return_merge_vec_east (
    .clk          (clk),
    .return_row   (return_row[2]),
    .return_column(return_column[2]),
    .south_rdata  (rsp_rdata[2][3:2]),
    .north_rdata  (rsp_rdata[2][7:6]),
    .half_rdata   (east_rdata[2])
  );

  spm_return_merge u_return_merge_dma_west (
    .clk          (clk),
    .return_row   (return_row[3]),
    .return_column(return_column[3]),
    .south_rdata  (rsp_rdata[3][1:0]),
    .north_rdata  (rsp_rdata[3][5:4]),
    .half_rdata   (west_rdata[3])
  );

  spm_return_merge u_return_merge_dma_east (
    .clk          (clk),
    .return_row   (return_row[3]),
    .return_column(return_column[3]),
    .south_rdata  (rsp_rdata[3][3:2]),
    .north_rdata  (rsp_rdata[3][7:6]),
    .half_rdata   (east_rdata[3])
  );

  // top chains are stitched in the database
  assign scan_out[7:0] = '0;

  spm_partition u_partition_0 (
    .clk               (clk),
    .rst_n             (partition_rst_n[0]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[0]),
    .port0_req_valid   (req_valid[0][0]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][0]),
    .port0_rsp_avail   (rsp_avail[0][0]),
    .port0_rsp_pop     (rsp_pop[0][0]),
    .port0_rsp_valid   (rsp_valid[0][0]),
    .port0_rsp_rdata   (rsp_rdata[0][0]),
    .port1_req_valid   (req_valid[1][0]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][0]),
    .port1_rsp_avail   (rsp_avail[1][0]),
    .port1_rsp_pop     (rsp_pop[1][0]),
    .port1_rsp_valid   (rsp_valid[1][0]),
    .port1_rsp_rdata   (rsp_rdata[1][0]),
    .port2_req_valid   (req_valid[2][0]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][0]),
    .port2_rsp_avail   (rsp_avail[2][0]),
    .port2_rsp_pop     (rsp_pop[2][0]),
    .port2_rsp_valid   (rsp_valid[2][0]),
    .port2_rsp_rdata   (rsp_rdata[2][0]),
    .port3_req_valid   (req_valid[3][0]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][0]),
    .port3_rsp_avail   (rsp_avail[3][0]),
    .port3_rsp_pop     (rsp_pop[3][0]),
    .port3_rsp_valid   (rsp_valid[3][0]),
    .port3_rsp_rdata   (rsp_rdata[3][0]),
    .walk_done         (walk_done[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_write     (ring_write[0]),
    .ring_in_hop       (ring_hop[0]),
    .ring_in_register  (ring_register[0]),
    .ring_in_data      (ring_data[0]),
    .ring_in_status    (ring_status[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_write    (ring_write[1]),
    .ring_out_hop      (ring_hop[1]),
    .ring_out_register (ring_register[1]),
    .ring_out_data     (ring_data[1]),
    .ring_out_status   (ring_status[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  spm_partition u_partition_1 (
    .clk               (clk),
    .rst_n             (partition_rst_n[1]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[1]),
    .port0_req_valid   (req_valid[0][1]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][1]),
    .port0_rsp_avail   (rsp_avail[0][1]),
    .port0_rsp_pop     (rsp_pop[0][1]),
    .port0_rsp_valid   (rsp_valid[0][1]),
    .port0_rsp_rdata   (rsp_rdata[0][1]),
    .port1_req_valid   (req_valid[1][1]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][1]),
    .port1_rsp_avail   (rsp_avail[1][1]),
    .port1_rsp_pop     (rsp_pop[1][1]),
    .port1_rsp_valid   (rsp_valid[1][1]),
    .port1_rsp_rdata   (rsp_rdata[1][1]),
    .port2_req_valid   (req_valid[2][1]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][1]),
    .port2_rsp_avail   (rsp_avail[2][1]),
    .port2_rsp_pop     (rsp_pop[2][1]),
    .port2_rsp_valid   (rsp_valid[2][1]),
    .port2_rsp_rdata   (rsp_rdata[2][1]),
    .port3_req_valid   (req_valid[3][1]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][1]),
    .port3_rsp_avail   (rsp_avail[3][1]),
    .port3_rsp_pop     (rsp_pop[3][1]),
    .port3_rsp_valid   (rsp_valid[3][1]),
    .port3_rsp_rdata   (rsp_rdata[3][1]),
    .walk_done         (walk_done[1]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_write     (ring_write[1]),
    .ring_in_hop       (ring_hop[1]),
    .ring_in_register  (ring_register[1]),
    .ring_in_data      (ring_data[1]),
    .ring_in_status    (ring_status[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_write    (ring_write[2]),
    .ring_out_hop      (ring_hop[2]),
    .ring_out_register (ring_register[2]),
    .ring_out_data     (ring_data[2]),
    .ring_out_status   (ring_status[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  spm_partition u_partition_2 (
    .clk               (clk),
    .rst_n             (partition_rst_n[2]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[2]),
    .port0_req_valid   (req_valid[0][2]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][2]),
    .port0_rsp_avail   (rsp_avail[0][2]),
    .port0_rsp_pop     (rsp_pop[0][2]),
    .port0_rsp_valid   (rsp_valid[0][2]),
    .port0_rsp_rdata   (rsp_rdata[0][2]),
    .port1_req_valid   (req_valid[1][2]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][2]),
    .port1_rsp_avail   (rsp_avail[1][2]),
    .port1_rsp_pop     (rsp_pop[1][2]),
    .port1_rsp_valid   (rsp_valid[1][2]),
    .port1_rsp_rdata   (rsp_rdata[1][2]),
    .port2_req_valid   (req_valid[2][2]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][2]),
    .port2_rsp_avail   (rsp_avail[2][2]),
    .port2_rsp_pop     (rsp_pop[2][2]),
    .port2_rsp_valid   (rsp_valid[2][2]),
    .port2_rsp_rdata   (rsp_rdata[2][2]),
    .port3_req_valid   (req_valid[3][2]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][2]),
    .port3_rsp_avail   (rsp_avail[3][2]),
    .port3_rsp_pop     (rsp_pop[3][2]),
    .port3_rsp_valid   (rsp_valid[3][2]),
    .port3_rsp_rdata   (rsp_rdata[3][2]),
    .walk_done         (walk_done[2]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_write     (ring_write[2]),
    .ring_in_hop       (ring_hop[2]),
    .ring_in_register  (ring_register[2]),
    .ring_in_data      (ring_data[2]),
    .ring_in_status    (ring_status[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_write    (ring_write[3]),
    .ring_out_hop      (ring_hop[3]),
    .ring_out_register (ring_register[3]),
    .ring_out_data     (ring_data[3]),
    .ring_out_status   (ring_status[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  spm_partition u_partition_3 (
    .clk               (clk),
    .rst_n             (partition_rst_n[3]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[3]),
    .port0_req_valid   (req_valid[0][3]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][3]),
    .port0_rsp_avail   (rsp_avail[0][3]),
    .port0_rsp_pop     (rsp_pop[0][3]),
    .port0_rsp_valid   (rsp_valid[0][3]),
    .port0_rsp_rdata   (rsp_rdata[0][3]),
    .port1_req_valid   (req_valid[1][3]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][3]),
    .port1_rsp_avail   (rsp_avail[1][3]),
    .port1_rsp_pop     (rsp_pop[1][3]),
    .port1_rsp_valid   (rsp_valid[1][3]),
    .port1_rsp_rdata   (rsp_rdata[1][3]),
    .port2_req_valid   (req_valid[2][3]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][3]),
    .port2_rsp_avail   (rsp_avail[2][3]),
    .port2_rsp_pop     (rsp_pop[2][3]),
    .port2_rsp_valid   (rsp_valid[2][3]),
    .port2_rsp_rdata   (rsp_rdata[2][3]),
    .port3_req_valid   (req_valid[3][3]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][3]),
    .port3_rsp_avail   (rsp_avail[3][3]),
    .port3_rsp_pop     (rsp_pop[3][3]),
    .port3_rsp_valid   (rsp_valid[3][3]),
    .port3_rsp_rdata   (rsp_rdata[3][3]),
    .walk_done         (walk_done[3]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_write     (ring_write[3]),
    .ring_in_hop       (ring_hop[3]),
    .ring_in_register  (ring_register[3]),
    .ring_in_data      (ring_data[3]),
    .ring_in_status    (ring_status[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_write    (ring_write[4]),
    .ring_out_hop      (ring_hop[4]),
    .ring_out_register (ring_register[4]),
    .ring_out_data     (ring_data[4]),
    .ring_out_status   (ring_status[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32])
  );

  spm_partition u_partition_4 (
    .clk               (clk),
    .rst_n             (partition_rst_n[4]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[4]),
    .port0_req_valid   (req_valid[0][4]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][4]),
    .port0_rsp_avail   (rsp_avail[0][4]),
    .port0_rsp_pop     (rsp_pop[0][4]),
    .port0_rsp_valid   (rsp_valid[0][4]),
    .port0_rsp_rdata   (rsp_rdata[0][4]),
    .port1_req_valid   (req_valid[1][4]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][4]),
    .port1_rsp_avail   (rsp_avail[1][4]),
    .port1_rsp_pop     (rsp_pop[1][4]),
    .port1_rsp_valid   (rsp_valid[1][4]),
    .port1_rsp_rdata   (rsp_rdata[1][4]),
    .port2_req_valid   (req_valid[2][4]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][4]),
    .port2_rsp_avail   (rsp_avail[2][4]),
    .port2_rsp_pop     (rsp_pop[2][4]),
    .port2_rsp_valid   (rsp_valid[2][4]),
    .port2_rsp_rdata   (rsp_rdata[2][4]),
    .port3_req_valid   (req_valid[3][4]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][4]),
    .port3_rsp_avail   (rsp_avail[3][4]),
    .port3_rsp_pop     (rsp_pop[3][4]),
    .port3_rsp_valid   (rsp_valid[3][4]),
    .port3_rsp_rdata   (rsp_rdata[3][4]),
    .walk_done         (walk_done[4]),
    .ring_in_valid     (ring_valid[4]),
    .ring_in_write     (ring_write[4]),
    .ring_in_hop       (ring_hop[4]),
    .ring_in_register  (ring_register[4]),
    .ring_in_data      (ring_data[4]),
    .ring_in_status    (ring_status[4]),
    .ring_out_valid    (ring_valid[5]),
    .ring_out_write    (ring_write[5]),
    .ring_out_hop      (ring_hop[5]),
    .ring_out_register (ring_register[5]),
    .ring_out_data     (ring_data[5]),
    .ring_out_status   (ring_status[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40])
  );

  spm_partition u_partition_5 (
    .clk               (clk),
    .rst_n             (partition_rst_n[5]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[5]),
    .port0_req_valid   (req_valid[0][5]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][5]),
    .port0_rsp_avail   (rsp_avail[0][5]),
    .port0_rsp_pop     (rsp_pop[0][5]),
    .port0_rsp_valid   (rsp_valid[0][5]),
    .port0_rsp_rdata   (rsp_rdata[0][5]),
    .port1_req_valid   (req_valid[1][5]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][5]),
    .port1_rsp_avail   (rsp_avail[1][5]),
    .port1_rsp_pop     (rsp_pop[1][5]),
    .port1_rsp_valid   (rsp_valid[1][5]),
    .port1_rsp_rdata   (rsp_rdata[1][5]),
    .port2_req_valid   (req_valid[2][5]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][5]),
    .port2_rsp_avail   (rsp_avail[2][5]),
    .port2_rsp_pop     (rsp_pop[2][5]),
    .port2_rsp_valid   (rsp_valid[2][5]),
    .port2_rsp_rdata   (rsp_rdata[2][5]),
    .port3_req_valid   (req_valid[3][5]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][5]),
    .port3_rsp_avail   (rsp_avail[3][5]),
    .port3_rsp_pop     (rsp_pop[3][5]),
    .port3_rsp_valid   (rsp_valid[3][5]),
    .port3_rsp_rdata   (rsp_rdata[3][5]),
    .walk_done         (walk_done[5]),
    .ring_in_valid     (ring_valid[5]),
    .ring_in_write     (ring_write[5]),
    .ring_in_hop       (ring_hop[5]),
    .ring_in_register  (ring_register[5]),
    .ring_in_data      (ring_data[5]),
    .ring_in_status    (ring_status[5]),
    .ring_out_valid    (ring_valid[6]),
    .ring_out_write    (ring_write[6]),
    .ring_out_hop      (ring_hop[6]),
    .ring_out_register (ring_register[6]),
    .ring_out_data     (ring_data[6]),
    .ring_out_status   (ring_status[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[55:48]),
    .scan_out          (scan_out[55:48])
  );

  spm_partition u_partition_6 (
    .clk               (clk),
    .rst_n             (partition_rst_n[6]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[6]),
    .port0_req_valid   (req_valid[0][6]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][6]),
    .port0_rsp_avail   (rsp_avail[0][6]),
    .port0_rsp_pop     (rsp_pop[0][6]),
    .port0_rsp_valid   (rsp_valid[0][6]),
    .port0_rsp_rdata   (rsp_rdata[0][6]),
    .port1_req_valid   (req_valid[1][6]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][6]),
    .port1_rsp_avail   (rsp_avail[1][6]),
    .port1_rsp_pop     (rsp_pop[1][6]),
    .port1_rsp_valid   (rsp_valid[1][6]),
    .port1_rsp_rdata   (rsp_rdata[1][6]),
    .port2_req_valid   (req_valid[2][6]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][6]),
    .port2_rsp_avail   (rsp_avail[2][6]),
    .port2_rsp_pop     (rsp_pop[2][6]),
    .port2_rsp_valid   (rsp_valid[2][6]),
    .port2_rsp_rdata   (rsp_rdata[2][6]),
    .port3_req_valid   (req_valid[3][6]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][6]),
    .port3_rsp_avail   (rsp_avail[3][6]),
    .port3_rsp_pop     (rsp_pop[3][6]),
    .port3_rsp_valid   (rsp_valid[3][6]),
    .port3_rsp_rdata   (rsp_rdata[3][6]),
    .walk_done         (walk_done[6]),
    .ring_in_valid     (ring_valid[6]),
    .ring_in_write     (ring_write[6]),
    .ring_in_hop       (ring_hop[6]),
    .ring_in_register  (ring_register[6]),
    .ring_in_data      (ring_data[6]),
    .ring_in_status    (ring_status[6]),
    .ring_out_valid    (ring_valid[7]),
    .ring_out_write    (ring_write[7]),
    .ring_out_hop      (ring_hop[7]),
    .ring_out_register (ring_register[7]),
    .ring_out_data     (ring_data[7]),
    .ring_out_status   (ring_status[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[63:56]),
    .scan_out          (scan_out[63:56])
  );

  spm_partition u_partition_7 (
    .clk               (clk),
    .rst_n             (partition_rst_n[7]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (partition_ring_rst_n[7]),
    .port0_req_valid   (req_valid[0][7]),
    .port0_req_write   (req_write[0]),
    .port0_req_sub_bank(req_sub_bank[0]),
    .port0_req_line    (req_line[0]),
    .port0_req_wdata   (req_wdata[0]),
    .port0_req_op_id   (req_op_id[0]),
    .port0_req_acquire (req_acquire[0]),
    .port0_req_release (req_release[0]),
    .port0_req_credit  (req_credit[0][7]),
    .port0_rsp_avail   (rsp_avail[0][7]),
    .port0_rsp_pop     (rsp_pop[0][7]),
    .port0_rsp_valid   (rsp_valid[0][7]),
    .port0_rsp_rdata   (rsp_rdata[0][7]),
    .port1_req_valid   (req_valid[1][7]),
    .port1_req_write   (req_write[1]),
    .port1_req_sub_bank(req_sub_bank[1]),
    .port1_req_line    (req_line[1]),
    .port1_req_wdata   (req_wdata[1]),
    .port1_req_op_id   (req_op_id[1]),
    .port1_req_acquire (req_acquire[1]),
    .port1_req_release (req_release[1]),
    .port1_req_credit  (req_credit[1][7]),
    .port1_rsp_avail   (rsp_avail[1][7]),
    .port1_rsp_pop     (rsp_pop[1][7]),
    .port1_rsp_valid   (rsp_valid[1][7]),
    .port1_rsp_rdata   (rsp_rdata[1][7]),
    .port2_req_valid   (req_valid[2][7]),
    .port2_req_write   (req_write[2]),
    .port2_req_sub_bank(req_sub_bank[2]),
    .port2_req_line    (req_line[2]),
    .port2_req_wdata   (req_wdata[2]),
    .port2_req_op_id   (req_op_id[2]),
    .port2_req_acquire (req_acquire[2]),
    .port2_req_release (req_release[2]),
    .port2_req_credit  (req_credit[2][7]),
    .port2_rsp_avail   (rsp_avail[2][7]),
    .port2_rsp_pop     (rsp_pop[2][7]),
    .port2_rsp_valid   (rsp_valid[2][7]),
    .port2_rsp_rdata   (rsp_rdata[2][7]),
    .port3_req_valid   (req_valid[3][7]),
    .port3_req_write   (req_write[3]),
    .port3_req_sub_bank(req_sub_bank[3]),
    .port3_req_line    (req_line[3]),
    .port3_req_wdata   (req_wdata[3]),
    .port3_req_op_id   (req_op_id[3]),
    .port3_req_acquire (req_acquire[3]),
    .port3_req_release (req_release[3]),
    .port3_req_credit  (req_credit[3][7]),
    .port3_rsp_avail   (rsp_avail[3][7]),
    .port3_rsp_pop     (rsp_pop[3][7]),
    .port3_rsp_valid   (rsp_valid[3][7]),
    .port3_rsp_rdata   (rsp_rdata[3][7]),
    .walk_done         (walk_done[7]),
    .ring_in_valid     (ring_valid[7]),
    .ring_in_write     (ring_write[7]),
    .ring_in_hop       (ring_hop[7]),
    .ring_in_register  (ring_register[7]),
    .ring_in_data      (ring_data[7]),
    .ring_in_status    (ring_status[7]),
    .ring_out_valid    (ring_valid[8]),
    .ring_out_write    (ring_write[8]),
    .ring_out_hop      (ring_hop[8]),
    .ring_out_register (ring_register[8]),
    .ring_out_data     (ring_data[8]),
    .ring_out_status   (ring_status[8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[71:64]),
    .scan_out          (scan_out[71:64])
  );

endmodule
