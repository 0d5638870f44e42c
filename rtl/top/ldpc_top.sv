module ldpc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [7:0]  m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_mark,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_mark,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic clk_rst_n;
  logic ring_clk_rst_n;

  // input buffer
  logic        in_buf_write;
  logic [8:0]  in_buf_write_address;
  logic [31:0] in_buf_write_data;
  logic        in_buf_read;
  logic [8:0]  in_buf_read_address;
  logic [31:0] in_buf_read_data;
  logic        in_buf_bist_enable;
  logic        in_buf_bist_read;
  logic        in_buf_bist_write;
  logic [8:0]  in_buf_bist_address;
  logic [31:0] in_buf_bist_write_data;

  // reorder buffer
  logic        reorder_write;
  logic [7:0]  reorder_write_address;
  logic [15:0] reorder_write_data;
  logic        reorder_read;
  logic [7:0]  reorder_read_address;
  logic [15:0] reorder_read_data;
  logic        reorder_bist_enable;
  logic        reorder_bist_read;
  logic        reorder_bist_write;
  logic [7:0]  reorder_bist_address;
  logic [15:0] reorder_bist_write_data;

  // input side
  logic       input_enable;
  logic       slot_release;
  logic       frame_ready;
  logic       read_slot;
  logic       input_empty;
  logic [7:0] frames_in;
  logic [7:0] frames_dropped;

  // dispatch
  logic [2:0]      max_iter;
  logic [7:0]      slot_reserved;
  logic            reserve;
  logic [2:0]      reserve_sequence;
  logic [3:0][2:0] core_max_iter;
  logic [3:0][2:0] core_sequence;
  logic [3:0]      core_busy;
  logic            stream_valid;
  logic            stream_last;
  logic [3:0]      stream_core;

  // cores
  logic [3:0]       load_valid;
  logic [3:0]       load_last;
  logic [95:0]      load_data;
  logic [3:0]       unload_valid;
  logic [3:0][15:0] unload_data;
  logic [3:0]       unload_last;
  logic [3:0][3:0]  unload_status;
  logic [3:0]       core_idle;
  logic [3:0]       core_frame_done;
  logic             core_bist_run;
  logic [15:0]      core_bist_select;
  logic [15:0]      core_bist_done;
  logic [15:0]      core_bist_fail;
  logic [4:0][9:0]  scan_chain;

  // output side
  logic        frame_stored;
  logic [2:0]  stored_sequence;
  logic [3:0]  stored_status;
  logic        frame_waiting;
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_last;
  logic [6:0]  word_user;
  logic        word_pop;
  logic        frame_sent;
  logic [7:0]  frames_out;
  logic [7:0]  frames_failed;

  // registers and test
  logic [2:0]      ring_request;
  logic [2:0][6:0] ring_request_address;
  logic [2:0]      ring_request_write;
  logic [2:0][7:0] ring_request_data;
  logic [2:0]      ring_acknowledge;
  logic [2:0][7:0] ring_response_data;
  logic            clk_not_ready;
  logic            bist_request;
  logic [17:0]     bist_mask;
  logic            test_logic_reset;
  logic            bist_acknowledge;
  logic            bist_busy;
  logic [17:0]     bist_done;
  logic [17:0]     bist_fail;
  logic [15:0]     bist_cycles;
  logic            bist_active;
  logic            block_quiet;
  logic [7:0]      status;

  clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_mode     (scan_mode),
    .clk_rst_n     (clk_rst_n),
    .ring_clk_rst_n(ring_clk_rst_n)
  );

  axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .input_enable  (input_enable),
    .hold          (bist_busy),
    .slot_release  (slot_release),
    .frame_ready   (frame_ready),
    .read_slot     (read_slot),
    .empty         (input_empty),
    .buffer_write  (in_buf_write),
    .buffer_address(in_buf_write_address),
    .buffer_data   (in_buf_write_data),
    .frames_in     (frames_in),
    .frames_dropped(frames_dropped)
  );

  sram_2p_512x32 u_in_buf (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .write          (in_buf_write),
    .write_address  (in_buf_write_address),
    .write_data     (in_buf_write_data),
    .read           (in_buf_read),
    .read_address   (in_buf_read_address),
    .read_data      (in_buf_read_data),
    .bist_enable    (in_buf_bist_enable),
    .bist_read      (in_buf_bist_read),
    .bist_write     (in_buf_bist_write),
    .bist_address   (in_buf_bist_address),
    .bist_write_data(in_buf_bist_write_data)
  );

  dispatcher u_dispatcher (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .frame_ready        (frame_ready),
    .read_slot          (read_slot),
    .slot_release       (slot_release),
    .buffer_read        (in_buf_read),
    .buffer_read_address(in_buf_read_address),
    .core_idle          (core_idle),
    .core_frame_done    (core_frame_done),
    .slot_reserved      (slot_reserved),
    .reserve            (reserve),
    .reserve_sequence   (reserve_sequence),
    .max_iter           (max_iter),
    .core_max_iter      (core_max_iter),
    .core_sequence      (core_sequence),
    .core_busy          (core_busy),
    .stream_valid       (stream_valid),
    .stream_last        (stream_last),
    .stream_core        (stream_core)
  );

  llr_expander u_llr_expander (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_last     (stream_last),
    .stream_core     (stream_core),
    .buffer_read_data(in_buf_read_data[23:0]),
    .load_valid      (load_valid),
    .load_last       (load_last),
    .load_data       (load_data)
  );

  // cores, with the scan chains passing through them in order
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  ldpc_core u_core0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .load_valid     (load_valid[0]),
    .load_data      (load_data),
    .load_last      (load_last[0]),
    .unload_valid   (unload_valid[0]),
    .unload_data    (unload_data[0]),
    .unload_last    (unload_last[0]),
    .unload_status  (unload_status[0]),
    .cfg_max_iter   (core_max_iter[0]),
    .stat_idle      (core_idle[0]),
    .stat_frame_done(core_frame_done[0]),
    .bist_run       (core_bist_run),
    .bist_select    (core_bist_select[3:0]),
    .bist_done      (core_bist_done[3:0]),
    .bist_fail      (core_bist_fail[3:0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  ldpc_core u_core1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .load_valid     (load_valid[1]),
    .load_data      (load_data),
    .load_last      (load_last[1]),
    .unload_valid   (unload_valid[1]),
    .unload_data    (unload_data[1]),
    .unload_last    (unload_last[1]),
    .unload_status  (unload_status[1]),
    .cfg_max_iter   (core_max_iter[1]),
    .stat_idle      (core_idle[1]),
    .stat_frame_done(core_frame_done[1]),
    .bist_run       (core_bist_run),
    .bist_select    (core_bist_select[7:4]),
    .bist_done      (core_bist_done[7:4]),
    .bist_fail      (core_bist_fail[7:4]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  ldpc_core u_core2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .load_valid     (load_valid[2]),
    .load_data      (load_data),
    .load_last      (load_last[2]),
    .unload_valid   (unload_valid[2]),
    .unload_data    (unload_data[2]),
    .unload_last    (unload_last[2]),
    .unload_status  (unload_status[2]),
    .cfg_max_iter   (core_max_iter[2]),
    .stat_idle      (core_idle[2]),
    .stat_frame_done(core_frame_done[2]),
    .bist_run       (core_bist_run),
    .bist_select    (core_bist_select[11:8]),
    .bist_done      (core_bist_done[11:8]),
    .bist_fail      (core_bist_fail[11:8]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  ldpc_core u_core3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .load_valid     (load_valid[3]),
    .load_data      (load_data),
    .load_last      (load_last[3]),
    .unload_valid   (unload_valid[3]),
    .unload_data    (unload_data[3]),
    .unload_last    (unload_last[3]),
    .unload_status  (unload_status[3]),
    .cfg_max_iter   (core_max_iter[3]),
    .stat_idle      (core_idle[3]),
    .stat_frame_done(core_frame_done[3]),
    .bist_run       (core_bist_run),
    .bist_select    (core_bist_select[15:12]),
    .bist_done      (core_bist_done[15:12]),
    .bist_fail      (core_bist_fail[15:12]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  unload_arbiter u_unload_arbiter (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .unload_valid   (unload_valid),
    .unload_data    (unload_data),
    .unload_last    (unload_last),
    .unload_status  (unload_status),
    .core_sequence  (core_sequence),
    .store_write    (reorder_write),
    .store_address  (reorder_write_address),
    .store_data     (reorder_write_data),
    .frame_stored   (frame_stored),
    .stored_sequence(stored_sequence),
    .stored_status  (stored_status)
  );

  sram_2p_256x16 u_reorder (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .write          (reorder_write),
    .write_address  (reorder_write_address),
    .write_data     (reorder_write_data),
    .read           (reorder_read),
    .read_address   (reorder_read_address),
    .read_data      (reorder_read_data),
    .bist_enable    (reorder_bist_enable),
    .bist_read      (reorder_bist_read),
    .bist_write     (reorder_bist_write),
    .bist_address   (reorder_bist_address),
    .bist_write_data(reorder_bist_write_data)
  );

  reorder_buffer u_reorder_buffer (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .reserve            (reserve),
    .reserve_sequence   (reserve_sequence),
    .slot_reserved      (slot_reserved),
    .frame_waiting      (frame_waiting),
    .frame_stored       (frame_stored),
    .stored_sequence    (stored_sequence),
    .stored_status      (stored_status),
    .buffer_read        (reorder_read),
    .buffer_read_address(reorder_read_address),
    .buffer_read_data   (reorder_read_data),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .word_user          (word_user),
    .word_pop           (word_pop),
    .frame_sent         (frame_sent)
  );

  axis_out u_axis_out (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_user    (word_user),
    .word_pop     (word_pop),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .frame_sent   (frame_sent),
    .frames_out   (frames_out),
    .frames_failed(frames_failed)
  );

  // register ring
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_clk_rst_n),
    .clk_not_ready  (clk_not_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_mark   (ring_in_mark),
    .ring_out_data  (ring_out_data),
    .ring_out_mark  (ring_out_mark),
    .request        (ring_request),
    .request_address(ring_request_address),
    .request_write  (ring_request_write),
    .request_data   (ring_request_data),
    .acknowledge    (ring_acknowledge),
    .response_data  (ring_response_data)
  );

  assign status = {1'b0, bist_active, frame_waiting, frame_ready, core_busy};

  regfile u_regfile (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .request        (ring_request),
    .request_address(ring_request_address),
    .request_write  (ring_request_write),
    .request_data   (ring_request_data),
    .acknowledge    (ring_acknowledge),
    .response_data  (ring_response_data),
    .not_ready      (clk_not_ready),
    .input_enable   (input_enable),
    .max_iter       (max_iter),
    .status         (status),
    .frames_in      (frames_in),
    .frames_out     (frames_out),
    .frames_dropped (frames_dropped),
    .frames_failed  (frames_failed),
    .bist_cycles    (bist_cycles)
  );

  // test access and memory self-test
  tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .bist_request    (bist_request),
    .bist_mask       (bist_mask),
    .test_logic_reset(test_logic_reset),
    .bist_acknowledge(bist_acknowledge),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_cycles     (bist_cycles)
  );

  // bist starts only once input is empty and held off, every reorder slot is read out and every core is idle
  assign block_quiet = input_empty & !s_axis_tready & !(|slot_reserved) & !(|core_busy) & (&core_idle) & !stream_valid;

  bist_ctrl u_bist_ctrl (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .bist_request           (bist_request),
    .bist_mask              (bist_mask),
    .test_logic_reset       (test_logic_reset),
    .bist_acknowledge       (bist_acknowledge),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_cycles            (bist_cycles),
    .bist_active            (bist_active),
    .block_quiet            (block_quiet),
    .core_bist_run          (core_bist_run),
    .core_bist_select       (core_bist_select),
    .core_bist_done         (core_bist_done),
    .core_bist_fail         (core_bist_fail),
    .in_buf_bist_enable     (in_buf_bist_enable),
    .in_buf_bist_read       (in_buf_bist_read),
    .in_buf_bist_write      (in_buf_bist_write),
    .in_buf_bist_address    (in_buf_bist_address),
    .in_buf_bist_write_data (in_buf_bist_write_data),
    .in_buf_read_data       (in_buf_read_data),
    .reorder_bist_enable    (reorder_bist_enable),
    .reorder_bist_read      (reorder_bist_read),
    .reorder_bist_write     (reorder_bist_write),
    .reorder_bist_address   (reorder_bist_address),
    .reorder_bist_write_data(reorder_bist_write_data),
    .reorder_read_data      (reorder_read_data)
  );

endmodule
