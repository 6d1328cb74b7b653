// Top level of the PSD equalization engine.
module psd_engine
  import psd_pkg::*;
#(
  parameter int MAC_LANES = 1
) (
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  input  logic        drv_strobe,
  output logic [31:0] drv_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  // Scan chains are stitched after placement and replace this tie.
  assign scan_out = 8'h00;

  // CLOCK AND RESET
  logic core_clk;
  logic rst_core_n;
  logic sram_clear;

  clock_mux u_clock_mux (
    .clk      (clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .core_clk (core_clk)
  );

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_core_n(rst_core_n),
    .sram_clear(sram_clear)
  );

  // LOOP CONTROL SIGNALS
  logic        seq_idle;
  logic        phase_tail_stage1;
  logic        phase_forward;
  logic        phase_spectral;
  logic        phase_synth;
  logic        phase_inverse;
  logic        phase_overlap;
  logic        running;
  logic        abort_latched;
  logic        overrun;
  logic        start_request;
  logic        start_pulse;
  logic        abort_pulse;
  logic        bad_packet;
  logic [15:0] gain;
  logic [15:0] alpha;
  logic [15:0] scale;
  logic        frame_end;
  logic [8:0]  frame_base;
  logic        loop_start;
  logic        frame_skip;
  logic        start_stage0;
  logic        start_tail;
  logic [8:0]  stage0_base;
  logic        start_forward;
  logic        start_spectral;
  logic        start_synth;
  logic        start_inverse;
  logic        start_overlap;
  logic        stage0_finished;
  logic        target_half;
  logic        fft_done;
  logic        tail_done;
  logic        spectral_done;
  logic        synth_done;
  logic        overlap_done;
  logic        commit;
  logic        commit_half;
  logic        tail_written;
  logic [8:0]  stage1_progress;
  logic [8:0]  tail_progress;
  logic [1:0]  half_free;
  logic [1:0]  committed;
  logic        play_half;
  logic [15:0] loop_count;
  logic [15:0] last_cycles;
  logic [15:0] max_cycles;

  // RAM PORTS
  logic [9:0]       ram_en;
  logic [9:0]       ram_we;
  logic [9:0][8:0]  ram_addr;
  logic [9:0][31:0] ram_wdata;
  logic [9:0][3:0]  ram_wmask;
  logic [9:0][31:0] ram_rdata;
  logic             transform_p1_en;
  logic [8:0]       transform_p1_addr;
  logic [31:0]      transform_p1_rdata;

  // LINK RECEIVER
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_ready;
  logic        load_valid;
  logic [3:0]  load_table;
  logic [8:0]  load_addr;
  logic [31:0] load_data;
  logic        load_ready;
  logic        request_valid;
  logic [31:0] request_header;
  logic        request_ready;
  logic        readback_busy;

  link_receiver u_link_receiver (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_ready  (sample_ready),
    .load_valid    (load_valid),
    .load_table    (load_table),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .request_valid (request_valid),
    .request_header(request_header),
    .request_ready (request_ready),
    .readback_busy (readback_busy),
    .seq_idle      (seq_idle),
    .start_request (start_request),
    .start_pulse   (start_pulse),
    .abort_pulse   (abort_pulse),
    .bad_packet    (bad_packet),
    .gain          (gain),
    .alpha         (alpha),
    .scale         (scale)
  );

  // FRAMER
  logic        framer_ring_req;
  logic        framer_ring_we;
  logic [8:0]  framer_ring_addr;
  logic [31:0] framer_ring_wdata;
  logic [3:0]  framer_ring_wmask;

  framer u_framer (
    .clk            (core_clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .running        (running),
    .start          (start_pulse),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready),
    .ring_req       (framer_ring_req),
    .ring_we        (framer_ring_we),
    .ring_addr      (framer_ring_addr),
    .ring_wdata     (framer_ring_wdata),
    .ring_wmask     (framer_ring_wmask),
    .ring_gnt       (framer_ring_req),
    .frame_end      (frame_end),
    .frame_base     (frame_base),
    .loop_start     (loop_start),
    .frame_skip     (frame_skip),
    .stage1_progress(stage1_progress),
    .stage1_done    (stage0_finished),
    .write_pointer  (),
    .answer_pending (),
    .guard_active   ()
  );

  // TRANSFORM ENGINE
  logic        fft_ring_req;
  logic [8:0]  fft_ring_addr;
  logic        fft_ring_gnt;
  logic        fft_t0_en;
  logic        fft_t0_we;
  logic [8:0]  fft_t0_addr;
  logic [31:0] fft_t0_wdata;
  logic [3:0]  fft_t0_wmask;
  logic        fft_t1_en;
  logic [8:0]  fft_t1_addr;
  logic        fft_coef_en;
  logic [8:0]  fft_coef_addr;

  assign fft_ring_gnt = fft_ring_req & ~framer_ring_req;

  fft_engine u_fft_engine (
    .clk            (core_clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .start_stage0   (start_stage0),
    .frame_base     (stage0_base),
    .start_forward  (start_forward),
    .start_inverse  (start_inverse),
    .done           (fft_done),
    .busy           (),
    .stage1_progress(stage1_progress),
    .tail_progress  (tail_progress),
    .ring_req       (fft_ring_req),
    .ring_addr      (fft_ring_addr),
    .ring_gnt       (fft_ring_gnt),
    .ring_rdata     (ram_rdata[TABLE_RING]),
    .t0_en          (fft_t0_en),
    .t0_we          (fft_t0_we),
    .t0_addr        (fft_t0_addr),
    .t0_wdata       (fft_t0_wdata),
    .t0_wmask       (fft_t0_wmask),
    .t0_rdata       (ram_rdata[TABLE_TRANSFORM]),
    .t1_en          (fft_t1_en),
    .t1_addr        (fft_t1_addr),
    .t1_rdata       (transform_p1_rdata),
    .c_en           (fft_coef_en),
    .c_addr         (fft_coef_addr),
    .c_rdata        (ram_rdata[TABLE_COEF])
  );

  // BIN SEQUENCER
  logic        bins_transform_en;
  logic        bins_transform_we;
  logic [8:0]  bins_transform_addr;
  logic [31:0] bins_transform_wdata;
  logic [3:0]  bins_transform_wmask;
  logic        bins_transform_p1_en;
  logic [8:0]  bins_transform_p1_addr;
  logic        bins_spectrum0_en;
  logic        bins_spectrum0_we;
  logic [8:0]  bins_spectrum0_addr;
  logic [31:0] bins_spectrum0_wdata;
  logic [3:0]  bins_spectrum0_wmask;
  logic        bins_spectrum1_en;
  logic        bins_spectrum1_we;
  logic [8:0]  bins_spectrum1_addr;
  logic [31:0] bins_spectrum1_wdata;
  logic [3:0]  bins_spectrum1_wmask;
  logic        bins_reference_en;
  logic        bins_reference_we;
  logic [8:0]  bins_reference_addr;
  logic [31:0] bins_reference_wdata;
  logic [3:0]  bins_reference_wmask;
  logic        bins_factor_en;
  logic        bins_factor_we;
  logic [8:0]  bins_factor_addr;
  logic [31:0] bins_factor_wdata;
  logic [3:0]  bins_factor_wmask;
  logic        bins_inverse0_en;
  logic        bins_inverse0_we;
  logic [8:0]  bins_inverse0_addr;
  logic [31:0] bins_inverse0_wdata;
  logic [3:0]  bins_inverse0_wmask;
  logic        bins_inverse1_en;
  logic        bins_inverse1_we;
  logic [8:0]  bins_inverse1_addr;
  logic [31:0] bins_inverse1_wdata;
  logic [3:0]  bins_inverse1_wmask;

  bin_sequencer #(
    .MAC_LANES(MAC_LANES)
  ) u_bin_sequencer (
    .clk               (core_clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .start             (start_spectral),
    .done              (spectral_done),
    .gain              (gain),
    .alpha             (alpha),
    .transform_en      (bins_transform_en),
    .transform_we      (bins_transform_we),
    .transform_addr    (bins_transform_addr),
    .transform_wdata   (bins_transform_wdata),
    .transform_wmask   (bins_transform_wmask),
    .transform_rdata   (ram_rdata[TABLE_TRANSFORM]),
    .transform_p1_en   (bins_transform_p1_en),
    .transform_p1_addr (bins_transform_p1_addr),
    .transform_p1_rdata(transform_p1_rdata),
    .spectrum0_en      (bins_spectrum0_en),
    .spectrum0_we      (bins_spectrum0_we),
    .spectrum0_addr    (bins_spectrum0_addr),
    .spectrum0_wdata   (bins_spectrum0_wdata),
    .spectrum0_wmask   (bins_spectrum0_wmask),
    .spectrum0_rdata   (ram_rdata[TABLE_SPECTRUM0]),
    .spectrum1_en      (bins_spectrum1_en),
    .spectrum1_we      (bins_spectrum1_we),
    .spectrum1_addr    (bins_spectrum1_addr),
    .spectrum1_wdata   (bins_spectrum1_wdata),
    .spectrum1_wmask   (bins_spectrum1_wmask),
    .spectrum1_rdata   (ram_rdata[TABLE_SPECTRUM1]),
    .reference_en      (bins_reference_en),
    .reference_we      (bins_reference_we),
    .reference_addr    (bins_reference_addr),
    .reference_wdata   (bins_reference_wdata),
    .reference_wmask   (bins_reference_wmask),
    .reference_rdata   (ram_rdata[TABLE_REFERENCE]),
    .factor_en         (bins_factor_en),
    .factor_we         (bins_factor_we),
    .factor_addr       (bins_factor_addr),
    .factor_wdata      (bins_factor_wdata),
    .factor_wmask      (bins_factor_wmask),
    .factor_rdata      (ram_rdata[TABLE_FACTOR]),
    .inverse0_en       (bins_inverse0_en),
    .inverse0_we       (bins_inverse0_we),
    .inverse0_addr     (bins_inverse0_addr),
    .inverse0_wdata    (bins_inverse0_wdata),
    .inverse0_wmask    (bins_inverse0_wmask),
    .inverse0_rdata    (ram_rdata[TABLE_INVERSE0]),
    .inverse1_en       (bins_inverse1_en),
    .inverse1_we       (bins_inverse1_we),
    .inverse1_addr     (bins_inverse1_addr),
    .inverse1_wdata    (bins_inverse1_wdata),
    .inverse1_wmask    (bins_inverse1_wmask),
    .inverse1_rdata    (ram_rdata[TABLE_INVERSE1])
  );

  // DRIVE SYNTHESIZER
  logic        synth_t0_en;
  logic        synth_t0_we;
  logic [8:0]  synth_t0_addr;
  logic [31:0] synth_t0_wdata;
  logic [3:0]  synth_t0_wmask;
  logic        synth_t1_en;
  logic [8:0]  synth_t1_addr;
  logic        synth_coef_en;
  logic [8:0]  synth_coef_addr;
  logic        synth_factor_en;
  logic [8:0]  synth_factor_addr;
  logic        synth_out_req;
  logic        synth_out_we;
  logic [8:0]  synth_out_addr;
  logic [31:0] synth_out_wdata;
  logic [3:0]  synth_out_wmask;
  logic        port_out_claim;

  drive_synth u_drive_synth (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .start        (start_pulse),
    .abort_active (abort_latched),
    .start_tail   (start_tail),
    .tail_half    (target_half),
    .tail_done    (tail_done),
    .tail_progress(tail_progress),
    .start_synth  (start_synth),
    .synth_done   (synth_done),
    .start_overlap(start_overlap),
    .overlap_half (target_half),
    .overlap_done (overlap_done),
    .commit       (commit),
    .commit_half  (commit_half),
    .tail_written (tail_written),
    .half_free    (half_free),
    .tr0_en       (synth_t0_en),
    .tr0_we       (synth_t0_we),
    .tr0_addr     (synth_t0_addr),
    .tr0_wdata    (synth_t0_wdata),
    .tr0_wmask    (synth_t0_wmask),
    .tr0_rdata    (ram_rdata[TABLE_TRANSFORM]),
    .tr1_en       (synth_t1_en),
    .tr1_addr     (synth_t1_addr),
    .tr1_rdata    (transform_p1_rdata),
    .coef_en      (synth_coef_en),
    .coef_addr    (synth_coef_addr),
    .coef_rdata   (ram_rdata[TABLE_COEF]),
    .factor_en    (synth_factor_en),
    .factor_addr  (synth_factor_addr),
    .factor_rdata (ram_rdata[TABLE_FACTOR]),
    .out_req      (synth_out_req),
    .out_we       (synth_out_we),
    .out_addr     (synth_out_addr),
    .out_wdata    (synth_out_wdata),
    .out_wmask    (synth_out_wmask),
    .out_claim    (port_out_claim),
    .out_rdata    (ram_rdata[TABLE_OUTPUT])
  );

  // DRIVE PORT
  logic       port_out_req;
  logic [8:0] port_out_addr;

  drive_port u_drive_port (
    .clk         (core_clk),
    .rst_n       (rst_core_n),
    .drv_strobe  (drv_strobe),
    .drv_data    (drv_data),
    .scale       (scale),
    .running     (running),
    .abort_active(abort_latched),
    .start       (start_pulse),
    .frame_end   (frame_end),
    .commit      (commit),
    .commit_half (commit_half),
    .out_req     (port_out_req),
    .out_addr    (port_out_addr),
    .out_gnt     (port_out_req),
    .out_claim   (port_out_claim),
    .out_rdata   (ram_rdata[TABLE_OUTPUT]),
    .half_free   (half_free),
    .committed   (committed),
    .play_half   (play_half),
    .port_waiting()
  );

  // LOOP SEQUENCER
  loop_sequencer u_loop_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_core_n),
    .start_request    (start_request),
    .abort_pulse      (abort_pulse),
    .start_pulse      (start_pulse),
    .frame_end        (frame_end),
    .frame_base       (frame_base),
    .loop_start       (loop_start),
    .frame_skip       (frame_skip),
    .start_stage0     (start_stage0),
    .start_tail       (start_tail),
    .stage0_base      (stage0_base),
    .start_forward    (start_forward),
    .start_spectral   (start_spectral),
    .start_synth      (start_synth),
    .start_inverse    (start_inverse),
    .start_overlap    (start_overlap),
    .stage0_done      (fft_done & phase_tail_stage1),
    .tail_done        (tail_done),
    .forward_done     (fft_done & phase_forward),
    .spectral_done    (spectral_done),
    .synth_done       (synth_done),
    .inverse_done     (fft_done & phase_inverse),
    .overlap_done     (overlap_done),
    .commit           (commit),
    .stage0_finished  (stage0_finished),
    .target_half      (target_half),
    .running          (running),
    .abort_latched    (abort_latched),
    .overrun          (overrun),
    .seq_idle         (seq_idle),
    .phase_tail_stage1(phase_tail_stage1),
    .phase_forward    (phase_forward),
    .phase_spectral   (phase_spectral),
    .phase_synth      (phase_synth),
    .phase_inverse    (phase_inverse),
    .phase_overlap    (phase_overlap),
    .loop_count       (loop_count),
    .last_cycles      (last_cycles),
    .max_cycles       (max_cycles)
  );

  // TABLE ACCESS AND RESPONSE
  logic             readback_start;
  logic [3:0]       readback_table;
  logic [8:0]       readback_addr;
  logic [9:0]       readback_count;
  logic             readback_room;
  logic             read_taken;
  logic             readback_data_valid;
  logic [31:0]      readback_data;
  logic [9:0]       table_request;
  logic             table_we;
  logic [8:0]       table_addr;
  logic [31:0]      table_wdata;
  logic [9:0]       table_allowed;
  logic [9:0]       table_granted;
  logic [31:0]      status_word1;
  logic [31:0]      status_word2;

  table_access u_table_access (
    .clk                (core_clk),
    .rst_n              (rst_core_n),
    .load_valid         (load_valid),
    .load_table         (load_table),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .load_ready         (load_ready),
    .readback_start     (readback_start),
    .readback_table     (readback_table),
    .readback_addr      (readback_addr),
    .readback_count     (readback_count),
    .readback_room      (readback_room),
    .read_taken         (read_taken),
    .readback_data_valid(readback_data_valid),
    .readback_data      (readback_data),
    .ram_request        (table_request),
    .ram_we             (table_we),
    .ram_addr           (table_addr),
    .ram_wdata          (table_wdata),
    .ram_grant          (|table_granted),
    .ram_rdata          (ram_rdata)
  );

  assign status_word1 = {loop_count, 7'd0, play_half, committed, tail_written, ~seq_idle,
                         bad_packet, overrun, abort_latched, running};
  assign status_word2 = {max_cycles, last_cycles};

  response_link u_response_link (
    .clk                (core_clk),
    .rst_n              (rst_core_n),
    .request_valid      (request_valid),
    .request_header     (request_header),
    .request_ready      (request_ready),
    .seq_idle           (seq_idle),
    .readback_busy      (readback_busy),
    .status_word1       (status_word1),
    .status_word2       (status_word2),
    .readback_start     (readback_start),
    .readback_table     (readback_table),
    .readback_addr      (readback_addr),
    .readback_count     (readback_count),
    .readback_room      (readback_room),
    .read_taken         (read_taken),
    .readback_data_valid(readback_data_valid),
    .readback_data      (readback_data),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data)
  );

  // PORT 0 OWNERS
  // Phase flags are registers, so each select below is at most one gate
  // deep and every mux is a single AND-OR level before the wrapper.
  logic fft_owns_transform;
  logic synth_owns_transform;
  logic synth_owns_transform_p1;
  logic fft_owns_coef;
  logic synth_owns_coef;

  assign fft_owns_transform = phase_tail_stage1 | phase_forward | phase_inverse;
  assign synth_owns_transform = phase_synth | phase_overlap;
  assign synth_owns_transform_p1 = phase_tail_stage1 | phase_synth | phase_overlap;
  assign fft_owns_coef = phase_tail_stage1 | phase_forward | phase_inverse;
  assign synth_owns_coef = phase_synth | phase_overlap;

  // Table access takes a RAM only while idle, and the ring and output RAMs
  // only in cycles that their own requesters leave free.
  always_comb begin
    table_allowed = {10{seq_idle}};
    table_allowed[TABLE_RING] = seq_idle & ~framer_ring_req & ~fft_ring_req;
    table_allowed[TABLE_OUTPUT] = seq_idle & ~port_out_req & ~synth_out_req;
  end

  assign table_granted = table_request & table_allowed;

  // PORT 0 MUXES
  always_comb begin
    // RING RAM: framer > stage 0 > table access
    ram_en[TABLE_RING] = framer_ring_req | fft_ring_req | table_granted[TABLE_RING];
    if (framer_ring_req) begin
      ram_we[TABLE_RING] = framer_ring_we;
      ram_addr[TABLE_RING] = framer_ring_addr;
      ram_wdata[TABLE_RING] = framer_ring_wdata;
      ram_wmask[TABLE_RING] = framer_ring_wmask;
    end else if (fft_ring_req) begin
      ram_we[TABLE_RING] = 1'b0;
      ram_addr[TABLE_RING] = fft_ring_addr;
      ram_wdata[TABLE_RING] = table_wdata;
      ram_wmask[TABLE_RING] = 4'hF;
    end else begin
      ram_we[TABLE_RING] = table_we;
      ram_addr[TABLE_RING] = table_addr;
      ram_wdata[TABLE_RING] = table_wdata;
      ram_wmask[TABLE_RING] = 4'hF;
    end

    // OUTPUT RAM: drive port > drive synthesizer > table access
    ram_en[TABLE_OUTPUT] = port_out_req | synth_out_req | table_granted[TABLE_OUTPUT];
    if (port_out_req) begin
      ram_we[TABLE_OUTPUT] = 1'b0;
      ram_addr[TABLE_OUTPUT] = port_out_addr;
      ram_wdata[TABLE_OUTPUT] = synth_out_wdata;
      ram_wmask[TABLE_OUTPUT] = 4'hF;
    end else if (synth_out_req) begin
      ram_we[TABLE_OUTPUT] = synth_out_we;
      ram_addr[TABLE_OUTPUT] = synth_out_addr;
      ram_wdata[TABLE_OUTPUT] = synth_out_wdata;
      ram_wmask[TABLE_OUTPUT] = synth_out_wmask;
    end else begin
      ram_we[TABLE_OUTPUT] = table_we;
      ram_addr[TABLE_OUTPUT] = table_addr;
      ram_wdata[TABLE_OUTPUT] = table_wdata;
      ram_wmask[TABLE_OUTPUT] = 4'hF;
    end

    // TRANSFORM RAM
    ram_en[TABLE_TRANSFORM] = (fft_owns_transform & fft_t0_en)
                            | (phase_spectral & bins_transform_en)
                            | (synth_owns_transform & synth_t0_en)
                            | table_granted[TABLE_TRANSFORM];
    ram_we[TABLE_TRANSFORM] = (fft_owns_transform & fft_t0_we)
                            | (phase_spectral & bins_transform_we)
                            | (synth_owns_transform & synth_t0_we)
                            | (seq_idle & table_we);
    ram_addr[TABLE_TRANSFORM] = ({9{fft_owns_transform}} & fft_t0_addr)
                              | ({9{phase_spectral}} & bins_transform_addr)
                              | ({9{synth_owns_transform}} & synth_t0_addr)
                              | ({9{seq_idle}} & table_addr);
    ram_wdata[TABLE_TRANSFORM] = ({32{fft_owns_transform}} & fft_t0_wdata)
                               | ({32{phase_spectral}} & bins_transform_wdata)
                               | ({32{synth_owns_transform}} & synth_t0_wdata)
                               | ({32{seq_idle}} & table_wdata);
    ram_wmask[TABLE_TRANSFORM] = ({4{fft_owns_transform}} & fft_t0_wmask)
                               | ({4{phase_spectral}} & bins_transform_wmask)
                               | ({4{synth_owns_transform}} & synth_t0_wmask)
                               | {4{seq_idle}};

    // COEF RAM
    ram_en[TABLE_COEF] = (fft_owns_coef & fft_coef_en)
                       | (synth_owns_coef & synth_coef_en)
                       | table_granted[TABLE_COEF];
    ram_we[TABLE_COEF] = seq_idle & table_we;
    ram_addr[TABLE_COEF] = ({9{fft_owns_coef}} & fft_coef_addr)
                         | ({9{synth_owns_coef}} & synth_coef_addr)
                         | ({9{seq_idle}} & table_addr);
    ram_wdata[TABLE_COEF] = table_wdata;
    ram_wmask[TABLE_COEF] = 4'hF;

    // FACTOR RAM
    ram_en[TABLE_FACTOR] = (phase_spectral & bins_factor_en)
                         | (phase_synth & synth_factor_en)
                         | table_granted[TABLE_FACTOR];
    ram_we[TABLE_FACTOR] = (phase_spectral & bins_factor_we)
                         | (seq_idle & table_we);
    ram_addr[TABLE_FACTOR] = ({9{phase_spectral}} & bins_factor_addr)
                           | ({9{phase_synth}} & synth_factor_addr)
                           | ({9{seq_idle}} & table_addr);
    ram_wdata[TABLE_FACTOR] = phase_spectral ? bins_factor_wdata : table_wdata;
    ram_wmask[TABLE_FACTOR] = phase_spectral ? bins_factor_wmask : 4'hF;

    // SPECTRAL PHASE RAMS
    ram_en[TABLE_SPECTRUM0] = (phase_spectral & bins_spectrum0_en) | table_granted[TABLE_SPECTRUM0];
    ram_we[TABLE_SPECTRUM0] = phase_spectral ? bins_spectrum0_we : table_we;
    ram_addr[TABLE_SPECTRUM0] = phase_spectral ? bins_spectrum0_addr : table_addr;
    ram_wdata[TABLE_SPECTRUM0] = phase_spectral ? bins_spectrum0_wdata : table_wdata;
    ram_wmask[TABLE_SPECTRUM0] = phase_spectral ? bins_spectrum0_wmask : 4'hF;

    ram_en[TABLE_SPECTRUM1] = (phase_spectral & bins_spectrum1_en) | table_granted[TABLE_SPECTRUM1];
    ram_we[TABLE_SPECTRUM1] = phase_spectral ? bins_spectrum1_we : table_we;
    ram_addr[TABLE_SPECTRUM1] = phase_spectral ? bins_spectrum1_addr : table_addr;
    ram_wdata[TABLE_SPECTRUM1] = phase_spectral ? bins_spectrum1_wdata : table_wdata;
    ram_wmask[TABLE_SPECTRUM1] = phase_spectral ? bins_spectrum1_wmask : 4'hF;

    ram_en[TABLE_REFERENCE] = (phase_spectral & bins_reference_en) | table_granted[TABLE_REFERENCE];
    ram_we[TABLE_REFERENCE] = phase_spectral ? bins_reference_we : table_we;
    ram_addr[TABLE_REFERENCE] = phase_spectral ? bins_reference_addr : table_addr;
    ram_wdata[TABLE_REFERENCE] = phase_spectral ? bins_reference_wdata : table_wdata;
    ram_wmask[TABLE_REFERENCE] = phase_spectral ? bins_reference_wmask : 4'hF;

    ram_en[TABLE_INVERSE0] = (phase_spectral & bins_inverse0_en) | table_granted[TABLE_INVERSE0];
    ram_we[TABLE_INVERSE0] = phase_spectral ? bins_inverse0_we : table_we;
    ram_addr[TABLE_INVERSE0] = phase_spectral ? bins_inverse0_addr : table_addr;
    ram_wdata[TABLE_INVERSE0] = phase_spectral ? bins_inverse0_wdata : table_wdata;
    ram_wmask[TABLE_INVERSE0] = phase_spectral ? bins_inverse0_wmask : 4'hF;

    ram_en[TABLE_INVERSE1] = (phase_spectral & bins_inverse1_en) | table_granted[TABLE_INVERSE1];
    ram_we[TABLE_INVERSE1] = phase_spectral ? bins_inverse1_we : table_we;
    ram_addr[TABLE_INVERSE1] = phase_spectral ? bins_inverse1_addr : table_addr;
    ram_wdata[TABLE_INVERSE1] = phase_spectral ? bins_inverse1_wdata : table_wdata;
    ram_wmask[TABLE_INVERSE1] = phase_spectral ? bins_inverse1_wmask : 4'hF;
  end

  // TRANSFORM PORT 1
  assign transform_p1_en = (synth_owns_transform_p1 & synth_t1_en)
                         | (phase_forward & fft_t1_en)
                         | (phase_inverse & fft_t1_en)
                         | (phase_spectral & bins_transform_p1_en);
  assign transform_p1_addr = ({9{synth_owns_transform_p1}} & synth_t1_addr)
                           | ({9{phase_forward | phase_inverse}} & fft_t1_addr)
                           | ({9{phase_spectral}} & bins_transform_p1_addr);

  // MEMORIES
  sram_512x32 u_ring_ram (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_RING]),
    .p0_we(ram_we[TABLE_RING]),
    .p0_addr(ram_addr[TABLE_RING]),
    .p0_wdata(ram_wdata[TABLE_RING]),
    .p0_wmask(ram_wmask[TABLE_RING]),
    .p0_rdata(ram_rdata[TABLE_RING]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 #(
    .USE_PORT1(1'b1)
  ) u_transform_ram (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_TRANSFORM]),
    .p0_we(ram_we[TABLE_TRANSFORM]),
    .p0_addr(ram_addr[TABLE_TRANSFORM]),
    .p0_wdata(ram_wdata[TABLE_TRANSFORM]),
    .p0_wmask(ram_wmask[TABLE_TRANSFORM]),
    .p0_rdata(ram_rdata[TABLE_TRANSFORM]),
    .p1_en(transform_p1_en),
    .p1_addr(transform_p1_addr),
    .p1_rdata(transform_p1_rdata)
  );

  sram_512x32 u_coef_ram (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_COEF]),
    .p0_we(ram_we[TABLE_COEF]),
    .p0_addr(ram_addr[TABLE_COEF]),
    .p0_wdata(ram_wdata[TABLE_COEF]),
    .p0_wmask(ram_wmask[TABLE_COEF]),
    .p0_rdata(ram_rdata[TABLE_COEF]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_spectrum_ram0 (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_SPECTRUM0]),
    .p0_we(ram_we[TABLE_SPECTRUM0]),
    .p0_addr(ram_addr[TABLE_SPECTRUM0]),
    .p0_wdata(ram_wdata[TABLE_SPECTRUM0]),
    .p0_wmask(ram_wmask[TABLE_SPECTRUM0]),
    .p0_rdata(ram_rdata[TABLE_SPECTRUM0]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_spectrum_ram1 (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_SPECTRUM1]),
    .p0_we(ram_we[TABLE_SPECTRUM1]),
    .p0_addr(ram_addr[TABLE_SPECTRUM1]),
    .p0_wdata(ram_wdata[TABLE_SPECTRUM1]),
    .p0_wmask(ram_wmask[TABLE_SPECTRUM1]),
    .p0_rdata(ram_rdata[TABLE_SPECTRUM1]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_reference_ram (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_REFERENCE]),
    .p0_we(ram_we[TABLE_REFERENCE]),
    .p0_addr(ram_addr[TABLE_REFERENCE]),
    .p0_wdata(ram_wdata[TABLE_REFERENCE]),
    .p0_wmask(ram_wmask[TABLE_REFERENCE]),
    .p0_rdata(ram_rdata[TABLE_REFERENCE]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_factor_ram (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_FACTOR]),
    .p0_we(ram_we[TABLE_FACTOR]),
    .p0_addr(ram_addr[TABLE_FACTOR]),
    .p0_wdata(ram_wdata[TABLE_FACTOR]),
    .p0_wmask(ram_wmask[TABLE_FACTOR]),
    .p0_rdata(ram_rdata[TABLE_FACTOR]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_inverse_ram0 (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_INVERSE0]),
    .p0_we(ram_we[TABLE_INVERSE0]),
    .p0_addr(ram_addr[TABLE_INVERSE0]),
    .p0_wdata(ram_wdata[TABLE_INVERSE0]),
    .p0_wmask(ram_wmask[TABLE_INVERSE0]),
    .p0_rdata(ram_rdata[TABLE_INVERSE0]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_inverse_ram1 (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_INVERSE1]),
    .p0_we(ram_we[TABLE_INVERSE1]),
    .p0_addr(ram_addr[TABLE_INVERSE1]),
    .p0_wdata(ram_wdata[TABLE_INVERSE1]),
    .p0_wmask(ram_wmask[TABLE_INVERSE1]),
    .p0_rdata(ram_rdata[TABLE_INVERSE1]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  sram_512x32 u_output_ram (
    .clk(core_clk),
    .clear(sram_clear),
    .p0_en(ram_en[TABLE_OUTPUT]),
    .p0_we(ram_we[TABLE_OUTPUT]),
    .p0_addr(ram_addr[TABLE_OUTPUT]),
    .p0_wdata(ram_wdata[TABLE_OUTPUT]),
    .p0_wmask(ram_wmask[TABLE_OUTPUT]),
    .p0_rdata(ram_rdata[TABLE_OUTPUT]),
    .p1_en(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

endmodule
