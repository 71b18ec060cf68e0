// Payload frame allocator of one shader core
module valencia_pfa #(
  parameter int BANKS = 32
) (
  // Clock, resets and scan
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          axi_clk_en,
  input  logic          axi_rst_n,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  // Payload read ports (West)
  input  logic [7:0]    pl_rd_req_valid,
  output logic [7:0]    pl_rd_req_ready,
  input  logic [47:0]   pl_rd_req_wave,
  input  logic [63:0]   pl_rd_req_offset,
  input  logic [63:0]   pl_rd_req_tag,
  output logic [7:0]    pl_rd_rsp_valid,
  input  logic [7:0]    pl_rd_rsp_ready,
  output logic [511:0]  pl_rd_rsp_data,
  output logic [63:0]   pl_rd_rsp_tag,
  output logic [7:0]    pl_rd_rsp_error,

  // Payload write ports (West)
  input  logic [7:0]    pl_wr_valid,
  output logic [7:0]    pl_wr_ready,
  input  logic [47:0]   pl_wr_wave,
  input  logic [63:0]   pl_wr_offset,
  input  logic [63:0]   pl_wr_tag,
  input  logic [511:0]  pl_wr_data,

  // Spill and fill link to the L1 (North)
  output logic          l1_req_valid,
  input  logic          l1_req_ready,
  output logic          l1_req_write,
  output logic [39:0]   l1_req_addr,
  output logic [511:0]  l1_req_data,
  input  logic          l1_rsp_valid,
  output logic          l1_rsp_ready,
  input  logic [511:0]  l1_rsp_data,
  input  logic          l1_rsp_error,

  // Frame requests from the wave dispatcher (South)
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [63:0]   req_data,

  // Hit records from the traversal unit (South)
  input  logic          hit_valid,
  output logic          hit_ready,
  input  logic [5:0]    hit_wave,
  input  logic [4:0]    hit_lane,
  input  logic [127:0]  hit_data,

  // AXI4-Lite registers (East)
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  localparam int PORTS = pfa_pkg::PORTS;

  // Resets and the AXI clock
  logic [11:0] core_reset;
  logic       core_reset_early;
  logic       axi_reset_early;
  logic       axi_reset;
  logic       axi_clk;

  pfa_clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (axi_clk_en),
    .scan_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  pfa_reset #(
    .COPIES (12)
  ) u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset),
    .early   (core_reset_early)
  );

  pfa_reset #(
    .COPIES (1)
  ) u_axi_reset (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .reset   (axi_reset),
    .early   (axi_reset_early)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Request unit and stack table
  logic              freeze_valid;
  logic [5:0]        freeze_wave;
  logic [5:0]        probe_wave;
  logic [2:0]        probe_generation;
  logic              probe_busy;
  logic              ports_probe_busy;
  logic              hit_probe_busy;

  logic [63:0][12:0] table_base;
  logic [63:0][7:0]  table_base_pos;
  logic [63:0][7:0]  table_size;
  logic [63:0][7:0]  table_hit;
  logic [63:0][7:0]  table_depth;
  logic [63:0][13:0] table_mark;
  logic [63:0][7:0]  table_record_low;
  logic [63:0]       table_ready;
  logic [63:0][2:0]  table_generation;
  logic [63:0][2:0]  table_sequence;
  logic [63:0]       table_restore_pending;
  logic [63:0]       table_from_l1;
  logic [63:0]       table_fill_wait;
  logic [63:0]       table_dirty;
  logic [63:0]       table_owned;
  logic [63:0][5:0]  table_region;

  logic              apply_valid;
  logic [5:0]        apply_wave;
  logic [12:0]       apply_base;
  logic [7:0]        apply_base_pos;
  logic [7:0]        apply_size;
  logic [7:0]        apply_hit;
  logic [7:0]        apply_depth;
  logic              apply_ready;
  logic [2:0]        apply_generation;
  logic [2:0]        apply_sequence;
  logic              apply_restore;
  logic              apply_from_l1;
  logic              restore_valid;
  logic [5:0]        restore_wave;
  logic [12:0]       restore_base;
  logic [7:0]        restore_base_pos;
  logic [7:0]        restore_size;
  logic [7:0]        restore_hit;
  logic              restore_fill;
  logic              restore_record_low_valid;
  logic [7:0]        restore_record_low;
  logic              fill_start_valid;
  logic [5:0]        fill_start_wave;
  logic              sent_valid;
  logic [5:0]        sent_wave;
  logic              region_write;
  logic [5:0]        region_wave;
  logic              region_owned;
  logic [5:0]        region_index;
  logic              region_fill;
  logic              wanted_valid;
  logic [5:0]        wanted_wave;
  logic              hit_wanted_valid;
  logic [5:0]        hit_wanted_wave;
  logic [63:0]       wave_accessed;
  logic [63:0]       wave_waiting;

  logic              update_valid;
  logic [5:0]        update_wave;
  logic [2:0]        update_generation;
  logic              update_ready;
  logic [7:0]        update_pos;
  logic [7:0]        update_size;
  logic [5:0]        update_region;

  logic              link_valid;
  logic              link_write;
  logic [8:0]        link_index;
  logic [63:0]       link_record;
  logic [2:0]        link_sequence;
  logic              link_return_valid;
  logic [5:0]        link_return_wave;
  logic [2:0]        link_return_sequence;
  logic [63:0]       link_return_record;

  logic              spill_start;
  logic [5:0]        spill_wave;
  logic [4:0]        spill_count;
  logic [13:0]       spill_block;
  logic [7:0]        spill_pos;
  logic [5:0]        spill_region;
  logic              spill_active;
  logic [5:0]        spill_job_wave;
  logic              fill_start;
  logic [5:0]        fill_wave;
  logic [13:0]       fill_high;
  logic [12:0]       fill_low;
  logic [7:0]        fill_pos;
  logic [5:0]        fill_region;
  logic              fill_active;
  logic [5:0]        fill_job_wave;
  logic              record_start;
  logic              record_fetch;
  logic [5:0]        record_wave;
  logic [7:0]        record_frame;
  logic [2:0]        record_sequence;
  logic              record_active;
  logic [5:0]        record_job_wave;
  logic              fetched_valid;
  logic              fetched_ready;
  logic [5:0]        fetched_wave;
  logic [2:0]        fetched_sequence;
  logic [7:0]        fetched_frame;
  logic [63:0]       fetched_record;

  logic              spill_mark_valid;
  logic [5:0]        spill_mark_wave;
  logic [13:0]       spill_mark;
  logic              fill_mark_valid;
  logic [5:0]        fill_mark_wave;
  logic [13:0]       fill_mark;
  logic              fill_done_valid;
  logic [5:0]        fill_done_wave;
  logic              record_done_valid;
  logic [5:0]        record_done_wave;
  logic [7:0]        record_done_low;

  logic              background_enable;
  logic [4:0]        watermark_high;
  logic [4:0]        watermark_low;
  logic [33:0]       spill_base_line;
  logic [25:0]       spill_stride_line;

  logic              push_event;
  logic              pop_event;
  logic              resize_event;
  logic              request_drop;
  logic [3:0]        request_drop_flags;
  logic [5:0]        request_drop_wave;
  logic              l1_used;

  assign probe_busy = ports_probe_busy || hit_probe_busy;

  pfa_request #(
    .BANKS (BANKS)
  ) u_request (
    .clk                      (core_clk),
    .reset                    (core_reset[0]),
    .request_valid            (req_valid),
    .request_ready            (req_ready),
    .request_data             (req_data),
    .freeze_valid             (freeze_valid),
    .freeze_wave              (freeze_wave),
    .probe_wave               (probe_wave),
    .probe_generation         (probe_generation),
    .probe_busy               (probe_busy),
    .base                     (table_base),
    .base_pos                 (table_base_pos),
    .size                     (table_size),
    .hit                      (table_hit),
    .depth                    (table_depth),
    .mark                     (table_mark),
    .record_low               (table_record_low),
    .ready                    (table_ready),
    .generation               (table_generation),
    .sequence_number                 (table_sequence),
    .restore_pending          (table_restore_pending),
    .from_l1                  (table_from_l1),
    .fill_wait                (table_fill_wait),
    .dirty                    (table_dirty),
    .owned                    (table_owned),
    .region                   (table_region),
    .apply_valid              (apply_valid),
    .apply_wave               (apply_wave),
    .apply_base               (apply_base),
    .apply_base_pos           (apply_base_pos),
    .apply_size               (apply_size),
    .apply_hit                (apply_hit),
    .apply_depth              (apply_depth),
    .apply_ready              (apply_ready),
    .apply_generation         (apply_generation),
    .apply_sequence           (apply_sequence),
    .apply_restore            (apply_restore),
    .apply_from_l1            (apply_from_l1),
    .restore_valid            (restore_valid),
    .restore_wave             (restore_wave),
    .restore_base             (restore_base),
    .restore_base_pos         (restore_base_pos),
    .restore_size             (restore_size),
    .restore_hit              (restore_hit),
    .restore_fill             (restore_fill),
    .restore_record_low_valid (restore_record_low_valid),
    .restore_record_low       (restore_record_low),
    .fill_start_valid         (fill_start_valid),
    .fill_start_wave          (fill_start_wave),
    .sent_valid               (sent_valid),
    .sent_wave                (sent_wave),
    .region_write             (region_write),
    .region_wave              (region_wave),
    .region_owned             (region_owned),
    .region_index             (region_index),
    .region_fill              (region_fill),
    .wanted_valid             (wanted_valid),
    .wanted_wave              (wanted_wave),
    .hit_wanted_valid         (hit_wanted_valid),
    .hit_wanted_wave          (hit_wanted_wave),
    .wave_accessed            (wave_accessed),
    .wave_waiting             (wave_waiting),
    .update_valid             (update_valid),
    .update_wave              (update_wave),
    .update_generation        (update_generation),
    .update_ready             (update_ready),
    .update_pos               (update_pos),
    .update_size              (update_size),
    .update_region            (update_region),
    .link_valid               (link_valid),
    .link_write               (link_write),
    .link_index               (link_index),
    .link_record              (link_record),
    .link_sequence            (link_sequence),
    .link_return_valid        (link_return_valid),
    .link_return_wave         (link_return_wave),
    .link_return_sequence     (link_return_sequence),
    .link_return_record       (link_return_record),
    .spill_mark_valid         (spill_mark_valid),
    .spill_mark_wave          (spill_mark_wave),
    .fill_mark_valid          (fill_mark_valid),
    .fill_mark_wave           (fill_mark_wave),
    .fill_done_valid          (fill_done_valid),
    .fill_done_wave           (fill_done_wave),
    .record_done_valid        (record_done_valid),
    .record_done_wave         (record_done_wave),
    .spill_start              (spill_start),
    .spill_wave               (spill_wave),
    .spill_count              (spill_count),
    .spill_block              (spill_block),
    .spill_pos                (spill_pos),
    .spill_region             (spill_region),
    .spill_active             (spill_active),
    .spill_job_wave           (spill_job_wave),
    .fill_start               (fill_start),
    .fill_wave                (fill_wave),
    .fill_high                (fill_high),
    .fill_low                 (fill_low),
    .fill_pos                 (fill_pos),
    .fill_region              (fill_region),
    .fill_active              (fill_active),
    .fill_job_wave            (fill_job_wave),
    .record_start             (record_start),
    .record_fetch             (record_fetch),
    .record_wave              (record_wave),
    .record_frame             (record_frame),
    .record_sequence          (record_sequence),
    .record_active            (record_active),
    .record_job_wave          (record_job_wave),
    .fetched_valid            (fetched_valid),
    .fetched_ready            (fetched_ready),
    .fetched_wave             (fetched_wave),
    .fetched_sequence         (fetched_sequence),
    .fetched_frame            (fetched_frame),
    .fetched_record           (fetched_record),
    .background_enable        (background_enable),
    .watermark_high           (watermark_high),
    .watermark_low            (watermark_low),
    .push_done                (push_event),
    .pop_done                 (pop_event),
    .resize_done              (resize_event),
    .drop_valid               (request_drop),
    .drop_flags               (request_drop_flags),
    .drop_wave                (request_drop_wave),
    .l1_used                  (l1_used)
  );

  pfa_stack_table #(
    .BANKS (BANKS)
  ) u_stack_table (
    .clk                      (core_clk),
    .reset                    ({core_reset[11:9], core_reset[1]}),
    .apply_valid              (apply_valid),
    .apply_wave               (apply_wave),
    .apply_base               (apply_base),
    .apply_base_pos           (apply_base_pos),
    .apply_size               (apply_size),
    .apply_hit                (apply_hit),
    .apply_depth              (apply_depth),
    .apply_ready              (apply_ready),
    .apply_generation         (apply_generation),
    .apply_sequence           (apply_sequence),
    .apply_restore            (apply_restore),
    .apply_from_l1            (apply_from_l1),
    .restore_valid            (restore_valid),
    .restore_wave             (restore_wave),
    .restore_base             (restore_base),
    .restore_base_pos         (restore_base_pos),
    .restore_size             (restore_size),
    .restore_hit              (restore_hit),
    .restore_fill             (restore_fill),
    .restore_record_low_valid (restore_record_low_valid),
    .restore_record_low       (restore_record_low),
    .spill_mark_valid         (spill_mark_valid),
    .spill_mark_wave          (spill_mark_wave),
    .spill_mark               (spill_mark),
    .fill_mark_valid          (fill_mark_valid),
    .fill_mark_wave           (fill_mark_wave),
    .fill_mark                (fill_mark),
    .fill_start_valid         (fill_start_valid),
    .fill_start_wave          (fill_start_wave),
    .fill_done_valid          (fill_done_valid),
    .fill_done_wave           (fill_done_wave),
    .record_done_valid        (record_done_valid),
    .record_done_wave         (record_done_wave),
    .record_done_low          (record_done_low),
    .sent_valid               (sent_valid),
    .sent_wave                (sent_wave),
    .region_write             (region_write),
    .region_wave              (region_wave),
    .region_owned             (region_owned),
    .region_index             (region_index),
    .region_fill              (region_fill),
    .base                     (table_base),
    .base_pos                 (table_base_pos),
    .size                     (table_size),
    .hit                      (table_hit),
    .depth                    (table_depth),
    .mark                     (table_mark),
    .record_low               (table_record_low),
    .ready                    (table_ready),
    .generation               (table_generation),
    .sequence_number                 (table_sequence),
    .restore_pending          (table_restore_pending),
    .from_l1                  (table_from_l1),
    .fill_wait                (table_fill_wait),
    .dirty                    (table_dirty),
    .owned                    (table_owned),
    .region                   (table_region)
  );

  // ------------------------------------------------------------------
  // Payload ports and their frame copy
  logic [PORTS-1:0]     read_waiting;
  logic [PORTS-1:0]     read_next_waiting;
  logic [PORTS*6-1:0]   read_head_wave;
  logic [PORTS-1:0]     read_turn;
  logic [PORTS-1:0]     write_waiting;
  logic [PORTS-1:0]     write_next_waiting;
  logic [PORTS*6-1:0]   write_head_wave;
  logic [PORTS-1:0]     write_turn;
  logic [PORTS-1:0]     frame_ready;
  logic [PORTS*3-1:0]   frame_generation;
  logic [PORTS*8-1:0]   frame_pos;
  logic [PORTS*8-1:0]   frame_size;
  logic [PORTS*6-1:0]   frame_region;
  logic [2*PORTS*6-1:0] fresh_wave;
  logic [2*PORTS*3-1:0] fresh_generation;
  logic [5:0]           port_probe_wave;
  logic [2:0]           port_probe_generation;
  logic [2*PORTS-1:0]   port_probe_hit;

  // Waves that the accesses and hit records accepted in this cycle name, and waves that an
  // access at a port's head or a hit record waits for: the request unit keeps idle ages and
  // region holds from them below 32 banks, and leaves them unread from 32 banks up
  always_comb begin
    wave_accessed = '0;
    wave_waiting = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pl_rd_req_valid[p] && pl_rd_req_ready[p]) begin
        wave_accessed[pl_rd_req_wave[p*6 +: 6]] = 1'b1;
      end
      if (pl_wr_valid[p] && pl_wr_ready[p]) begin
        wave_accessed[pl_wr_wave[p*6 +: 6]] = 1'b1;
      end
      if (read_waiting[p]) begin
        wave_waiting[read_head_wave[p*6 +: 6]] = 1'b1;
      end
      if (write_waiting[p]) begin
        wave_waiting[write_head_wave[p*6 +: 6]] = 1'b1;
      end
    end
    if (hit_valid && hit_ready) begin
      wave_accessed[hit_wave] = 1'b1;
    end
    if (hit_wanted_valid) begin
      wave_waiting[hit_wanted_wave] = 1'b1;
    end
  end

  logic [PORTS-1:0]     read_access_valid;
  logic [PORTS*6-1:0]   read_access_bank;
  logic [PORTS*8-1:0]   read_access_row;
  logic [PORTS-1:0]     read_access_grant;
  logic [PORTS*64-1:0]  read_access_data;
  logic [PORTS-1:0]     read_drop;
  logic [PORTS*6-1:0]   read_drop_wave;
  logic [PORTS*8-1:0]   read_drop_tag;

  logic [PORTS-1:0]     write_access_valid;
  logic [PORTS*6-1:0]   write_access_bank;
  logic [PORTS*8-1:0]   write_access_row;
  logic [PORTS*64-1:0]  write_access_data;
  logic [PORTS-1:0]     write_access_grant;
  logic [PORTS-1:0]     write_drop;
  logic [PORTS*6-1:0]   write_drop_wave;
  logic [PORTS*8-1:0]   write_drop_tag;

  pfa_frame_copy #(
    .BANKS (BANKS),
    .LANES (PORTS)
  ) u_frame_copy (
    .clk                   (core_clk),
    .reset                 (core_reset[2]),
    .freeze_valid          (freeze_valid),
    .freeze_wave           (freeze_wave),
    .update_valid          (update_valid),
    .update_wave           (update_wave),
    .update_generation     (update_generation),
    .update_ready          (update_ready),
    .update_pos            (update_pos),
    .update_size           (update_size),
    .update_region         (update_region),
    .read_waiting          (read_waiting),
    .read_next_waiting     (read_next_waiting),
    .read_wave             (read_head_wave),
    .read_turn             (read_turn),
    .write_waiting         (write_waiting),
    .write_next_waiting    (write_next_waiting),
    .write_wave            (write_head_wave),
    .write_turn            (write_turn),
    .frame_ready           (frame_ready),
    .frame_generation      (frame_generation),
    .frame_pos             (frame_pos),
    .frame_size            (frame_size),
    .frame_region          (frame_region),
    .fresh_wave            (fresh_wave),
    .fresh_generation      (fresh_generation),
    .wanted_valid          (wanted_valid),
    .wanted_wave           (wanted_wave),
    .probe_wave            (probe_wave),
    .probe_generation      (probe_generation),
    .port_probe_wave       (port_probe_wave),
    .port_probe_generation (port_probe_generation),
    .port_probe_hit        (port_probe_hit),
    .probe_busy            (ports_probe_busy)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_read_port
    pfa_port_rd #(
      .BANKS (BANKS)
    ) u_port (
      .clk              (core_clk),
      .reset            (core_reset[3]),
      .scan_enable      (scan_en),
      .request_valid    (pl_rd_req_valid[p]),
      .request_ready    (pl_rd_req_ready[p]),
      .request_wave     (pl_rd_req_wave[p*6 +: 6]),
      .request_offset   (pl_rd_req_offset[p*8 +: 8]),
      .request_tag      (pl_rd_req_tag[p*8 +: 8]),
      .response_valid   (pl_rd_rsp_valid[p]),
      .response_ready   (pl_rd_rsp_ready[p]),
      .response_data    (pl_rd_rsp_data[p*64 +: 64]),
      .response_tag     (pl_rd_rsp_tag[p*8 +: 8]),
      .response_error   (pl_rd_rsp_error[p]),
      .head_waiting     (read_waiting[p]),
      .next_waiting     (read_next_waiting[p]),
      .head_wave        (read_head_wave[p*6 +: 6]),
      .lookup_turn      (read_turn[p]),
      .frame_ready      (frame_ready[p]),
      .frame_generation (frame_generation[p*3 +: 3]),
      .frame_pos        (frame_pos[p*8 +: 8]),
      .frame_size       (frame_size[p*8 +: 8]),
      .frame_region     (frame_region[p*6 +: 6]),
      .fresh_wave       (fresh_wave[p*6 +: 6]),
      .fresh_generation (fresh_generation[p*3 +: 3]),
      .access_valid     (read_access_valid[p]),
      .access_bank      (read_access_bank[p*6 +: 6]),
      .access_row       (read_access_row[p*8 +: 8]),
      .access_grant     (read_access_grant[p]),
      .read_data        (read_access_data[p*64 +: 64]),
      .probe_wave       (port_probe_wave),
      .probe_generation (port_probe_generation),
      .probe_hit        (port_probe_hit[p]),
      .drop_valid       (read_drop[p]),
      .drop_wave        (read_drop_wave[p*6 +: 6]),
      .drop_tag         (read_drop_tag[p*8 +: 8])
    );
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_write_port
    localparam int L = PORTS + p;

    pfa_port_wr #(
      .BANKS (BANKS)
    ) u_port (
      .clk              (core_clk),
      .reset            (core_reset[3]),
      .scan_enable      (scan_en),
      .request_valid    (pl_wr_valid[p]),
      .request_ready    (pl_wr_ready[p]),
      .request_wave     (pl_wr_wave[p*6 +: 6]),
      .request_offset   (pl_wr_offset[p*8 +: 8]),
      .request_tag      (pl_wr_tag[p*8 +: 8]),
      .request_data     (pl_wr_data[p*64 +: 64]),
      .head_waiting     (write_waiting[p]),
      .next_waiting     (write_next_waiting[p]),
      .head_wave        (write_head_wave[p*6 +: 6]),
      .lookup_turn      (write_turn[p]),
      .frame_ready      (frame_ready[p]),
      .frame_generation (frame_generation[p*3 +: 3]),
      .frame_pos        (frame_pos[p*8 +: 8]),
      .frame_size       (frame_size[p*8 +: 8]),
      .frame_region     (frame_region[p*6 +: 6]),
      .fresh_wave       (fresh_wave[L*6 +: 6]),
      .fresh_generation (fresh_generation[L*3 +: 3]),
      .access_valid     (write_access_valid[p]),
      .access_bank      (write_access_bank[p*6 +: 6]),
      .access_row       (write_access_row[p*8 +: 8]),
      .access_data      (write_access_data[p*64 +: 64]),
      .access_grant     (write_access_grant[p]),
      .probe_wave       (port_probe_wave),
      .probe_generation (port_probe_generation),
      .probe_hit        (port_probe_hit[L]),
      .drop_valid       (write_drop[p]),
      .drop_wave        (write_drop_wave[p*6 +: 6]),
      .drop_tag         (write_drop_tag[p*8 +: 8])
    );
  end

  // ------------------------------------------------------------------
  // Hit writer
  logic [1:0]   hit_access_valid;
  logic [11:0]  hit_access_bank;
  logic [15:0]  hit_access_row;
  logic [127:0] hit_access_data;
  logic         hit_access_data_valid;
  logic [1:0]   hit_access_grant;
  logic         hit_event;
  logic         hit_drop;
  logic [5:0]   hit_drop_wave;

  pfa_hit_writer #(
    .BANKS (BANKS)
  ) u_hit_writer (
    .clk              (core_clk),
    .reset            (core_reset[4]),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_wave         (hit_wave),
    .hit_lane         (hit_lane),
    .hit_data         (hit_data),
    .freeze_valid     (freeze_valid),
    .freeze_wave      (freeze_wave),
    .ready            (table_ready),
    .owned            (table_owned),
    .generation       (table_generation),
    .base_pos         (table_base_pos),
    .size             (table_size),
    .hit              (table_hit),
    .region           (table_region),
    .access_valid     (hit_access_valid),
    .access_bank      (hit_access_bank),
    .access_row       (hit_access_row),
    .access_data      (hit_access_data),
    .access_data_valid (hit_access_data_valid),
    .access_grant     (hit_access_grant),
    .probe_wave       (probe_wave),
    .probe_generation (probe_generation),
    .probe_busy       (hit_probe_busy),
    .wanted_valid     (hit_wanted_valid),
    .wanted_wave      (hit_wanted_wave),
    .written          (hit_event),
    .drop_valid       (hit_drop),
    .drop_wave        (hit_drop_wave)
  );

  // ------------------------------------------------------------------
  // Arena
  logic         engine_arena_valid;
  logic         engine_arena_write;
  logic [5:0]   engine_arena_bank;
  logic [63:0]  engine_arena_row;
  logic [511:0] engine_arena_data;
  logic         engine_arena_data_valid;
  logic         conflict_event;

  pfa_arena #(
    .BANKS (BANKS)
  ) u_arena (
    .clk          (core_clk),
    .reset        (core_reset[5]),
    .scan_enable  (scan_en),
    .read_valid   (read_access_valid),
    .read_bank    (read_access_bank),
    .read_row     (read_access_row),
    .read_grant   (read_access_grant),
    .read_data    (read_access_data),
    .write_valid  (write_access_valid),
    .write_bank   (write_access_bank),
    .write_row    (write_access_row),
    .write_data   (write_access_data),
    .write_grant  (write_access_grant),
    .hit_valid    (hit_access_valid),
    .hit_bank     (hit_access_bank),
    .hit_row      (hit_access_row),
    .hit_data     (hit_access_data),
    .hit_data_valid (hit_access_data_valid),
    .hit_grant    (hit_access_grant),
    .engine_valid (engine_arena_valid),
    .engine_write (engine_arena_write),
    .engine_bank  (engine_arena_bank),
    .engine_row   (engine_arena_row),
    .engine_data  (engine_arena_data),
    .engine_data_valid (engine_arena_data_valid),
    .conflict     (conflict_event)
  );

  // ------------------------------------------------------------------
  // Link table and spill/fill engine
  logic        engine_link_valid;
  logic        engine_link_write;
  logic [8:0]  engine_link_index;
  logic [63:0] engine_link_record;
  logic        engine_link_grant;
  logic        engine_link_return_valid;
  logic [63:0] engine_link_return_record;
  logic        spill_event;
  logic        fill_event;
  logic        record_event;
  logic        l1_error_event;
  logic        engine_busy;

  pfa_link_table u_link_table (
    .clk                  (core_clk),
    .reset                (core_reset[6]),
    .request_valid        (link_valid),
    .request_write        (link_write),
    .request_index        (link_index),
    .request_record       (link_record),
    .request_sequence     (link_sequence),
    .return_valid         (link_return_valid),
    .return_wave          (link_return_wave),
    .return_sequence      (link_return_sequence),
    .return_record        (link_return_record),
    .engine_valid         (engine_link_valid),
    .engine_write         (engine_link_write),
    .engine_index         (engine_link_index),
    .engine_record        (engine_link_record),
    .engine_grant         (engine_link_grant),
    .engine_return_valid  (engine_link_return_valid),
    .engine_return_record (engine_link_return_record)
  );

  pfa_spill_fill #(
    .BANKS (BANKS)
  ) u_spill_fill (
    .clk                (core_clk),
    .reset              (core_reset[6]),
    .spill_start        (spill_start),
    .spill_wave         (spill_wave),
    .spill_count        (spill_count),
    .spill_block        (spill_block),
    .spill_pos          (spill_pos),
    .spill_region       (spill_region),
    .spill_active       (spill_active),
    .spill_job_wave     (spill_job_wave),
    .fill_start         (fill_start),
    .fill_wave          (fill_wave),
    .fill_high          (fill_high),
    .fill_low           (fill_low),
    .fill_pos           (fill_pos),
    .fill_region        (fill_region),
    .fill_active        (fill_active),
    .fill_job_wave      (fill_job_wave),
    .record_start       (record_start),
    .record_fetch       (record_fetch),
    .record_wave        (record_wave),
    .record_frame       (record_frame),
    .record_sequence    (record_sequence),
    .record_active      (record_active),
    .record_job_wave    (record_job_wave),
    .spill_mark_valid   (spill_mark_valid),
    .spill_mark_wave    (spill_mark_wave),
    .spill_mark         (spill_mark),
    .fill_mark_valid    (fill_mark_valid),
    .fill_mark_wave     (fill_mark_wave),
    .fill_mark          (fill_mark),
    .fill_done_valid    (fill_done_valid),
    .fill_done_wave     (fill_done_wave),
    .record_done_valid  (record_done_valid),
    .record_done_wave   (record_done_wave),
    .record_done_low    (record_done_low),
    .fetched_valid      (fetched_valid),
    .fetched_ready      (fetched_ready),
    .fetched_wave       (fetched_wave),
    .fetched_sequence   (fetched_sequence),
    .fetched_frame      (fetched_frame),
    .fetched_record     (fetched_record),
    .link_valid         (engine_link_valid),
    .link_write         (engine_link_write),
    .link_index         (engine_link_index),
    .link_record        (engine_link_record),
    .link_grant         (engine_link_grant),
    .link_return_valid  (engine_link_return_valid),
    .link_return_record (engine_link_return_record),
    .arena_valid        (engine_arena_valid),
    .arena_write        (engine_arena_write),
    .arena_bank         (engine_arena_bank),
    .arena_row          (engine_arena_row),
    .arena_data         (engine_arena_data),
    .arena_data_valid   (engine_arena_data_valid),
    .spill_data         (read_access_data),
    .l1_req_valid       (l1_req_valid),
    .l1_req_ready       (l1_req_ready),
    .l1_req_write       (l1_req_write),
    .l1_req_addr        (l1_req_addr),
    .l1_req_data        (l1_req_data),
    .l1_rsp_valid       (l1_rsp_valid),
    .l1_rsp_ready       (l1_rsp_ready),
    .l1_rsp_data        (l1_rsp_data),
    .l1_rsp_error       (l1_rsp_error),
    .spill_base_line    (spill_base_line),
    .spill_stride_line  (spill_stride_line),
    .spilled_event      (spill_event),
    .filled_event       (fill_event),
    .record_event       (record_event),
    .l1_error_event     (l1_error_event),
    .busy               (engine_busy)
  );

  // ------------------------------------------------------------------
  // AXI4-Lite registers
  pfa_axi_regs #(
    .BANKS (BANKS)
  ) u_axi_regs (
    .clk                (core_clk),
    .reset              (core_reset[7]),
    .axi_clk            (axi_clk),
    .axi_reset          (axi_reset),
    .core_reset_n       (core_rst_n),
    .core_reset_early   (core_reset_early),
    .core_reset_slave   (core_reset[8]),
    .awvalid            (s_axi_awvalid),
    .awready            (s_axi_awready),
    .awaddr             (s_axi_awaddr),
    .wvalid             (s_axi_wvalid),
    .wready             (s_axi_wready),
    .wdata              (s_axi_wdata),
    .wstrb              (s_axi_wstrb),
    .bvalid             (s_axi_bvalid),
    .bready             (s_axi_bready),
    .bresp              (s_axi_bresp),
    .arvalid            (s_axi_arvalid),
    .arready            (s_axi_arready),
    .araddr             (s_axi_araddr),
    .rvalid             (s_axi_rvalid),
    .rready             (s_axi_rready),
    .rdata              (s_axi_rdata),
    .rresp              (s_axi_rresp),
    .background_enable  (background_enable),
    .watermark_high     (watermark_high),
    .watermark_low      (watermark_low),
    .spill_base_line    (spill_base_line),
    .spill_stride_line  (spill_stride_line),
    .push_event         (push_event),
    .pop_event          (pop_event),
    .resize_event       (resize_event),
    .spill_event        (spill_event),
    .fill_event         (fill_event),
    .record_event       (record_event),
    .hit_event          (hit_event),
    .conflict_event     (conflict_event),
    .request_drop       (request_drop),
    .request_drop_flags (request_drop_flags),
    .request_drop_wave  (request_drop_wave),
    .read_drop          (read_drop),
    .read_drop_wave     (read_drop_wave),
    .read_drop_tag      (read_drop_tag),
    .write_drop         (write_drop),
    .write_drop_wave    (write_drop_wave),
    .write_drop_tag     (write_drop_tag),
    .hit_drop           (hit_drop),
    .hit_drop_wave      (hit_drop_wave),
    .l1_error           (l1_error_event),
    .l1_used            (l1_used),
    .engine_busy        (engine_busy)
  );

endmodule
