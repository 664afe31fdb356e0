// Matcher partition. The banks' status updates keep a matrix of nonempty bits,
// and loc_start loads its highest class per pair into a snapshot. Four
// request-grant-accept iterations of two cycles (grant, then accept) run on the
// snapshot and the per-class pointers, and the schedule appears with loc_done
// 10 cycles after loc_start. The voter reads repair classes from the
// live matrix and moves the pointers from the voted schedule.
module katun_match #(
  parameter int NCLASS = katun_pkg::NCLASS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,
  input  logic [7:0]  st_valid,
  input  logic [63:0] st_addr,
  input  logic [7:0]  st_set,
  input  logic        loc_start,
  output logic        loc_done,
  output logic [15:0] loc_valid,
  output logic [63:0] loc_input,
  output logic [47:0] loc_class,
  output logic [15:0] loc_first,
  input  logic        vote_query,
  input  logic [63:0] vote_query_input,
  output logic [15:0] vote_class_valid,
  output logic [47:0] vote_class,
  input  logic        vote_move_valid,
  input  logic [15:0] vote_move,
  input  logic [63:0] vote_move_input,
  input  logic [47:0] vote_move_class
);

  // Scan chains are stitched by the flow
  assign scan_out = 6'd0;

  // Port registers
  logic [7:0]       update_valid;
  logic [7:0][7:0]  update_addr;
  logic [7:0]       update_set;
  logic             start;
  logic             query;
  logic [15:0][3:0] query_input;
  logic             move_valid;
  logic [15:0]      move;
  logic [15:0][3:0] move_input;
  logic [15:0][2:0] move_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      update_addr <= '0;
      update_set <= '0;
      start <= 1'b0;
      query <= 1'b0;
      query_input <= '0;
      move_valid <= 1'b0;
      move <= '0;
      move_input <= '0;
      move_class <= '0;
    end else begin
      update_valid <= st_valid;
      update_addr <= st_addr;
      update_set <= st_set;
      start <= loc_start;
      query <= vote_query;
      query_input <= vote_query_input;
      move_valid <= vote_move_valid;
      if (vote_move_valid) begin
        move <= vote_move;
        move_input <= vote_move_input;
        move_class <= vote_move_class;
      end
    end
  end

  // Status matrix and snapshot
  logic [15:0][15:0][NCLASS-1:0] status_next;
  logic [15:0][15:0]             live_valid;
  logic [15:0][15:0][2:0]        live_class;
  logic [15:0][15:0]             snapshot_valid;
  logic [15:0][15:0][2:0]        snapshot_class;

  match_status #(
    .NCLASS(NCLASS)
  ) u_status (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .update_valid(update_valid),
    .update_addr(update_addr),
    .update_set(update_set),
    .status_next(status_next)
  );

  match_snapshot #(
    .NCLASS(NCLASS)
  ) u_snapshot (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(start),
    .status_next(status_next),
    .live_valid(live_valid),
    .live_class(live_class),
    .snapshot_valid(snapshot_valid),
    .snapshot_class(snapshot_class)
  );

  // Pointers
  logic [15:0][NCLASS-1:0][3:0] grant_pointer;
  logic [15:0][NCLASS-1:0][3:0] accept_pointer;

  match_pointers #(
    .NCLASS(NCLASS)
  ) u_pointers (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .move_valid(move_valid),
    .move(move),
    .move_input(move_input),
    .move_class(move_class),
    .grant_pointer(grant_pointer),
    .accept_pointer(accept_pointer)
  );

  // Iteration sequence
  logic       grant_phase;
  logic       accept_phase;
  logic [1:0] iteration;
  logic       last_accept;

  assign last_accept = accept_phase && iteration == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_phase <= 1'b0;
      accept_phase <= 1'b0;
      iteration <= 2'd0;
    end else begin
      grant_phase <= start || (accept_phase && !last_accept);
      accept_phase <= grant_phase && !start;
      if (start) begin
        iteration <= 2'd0;
      end else if (accept_phase) begin
        iteration <= iteration + 2'd1;
      end
    end
  end

  // Matching state. Each arbitration is split across the two cycles of an
  // iteration: the class search for the accepts runs at the end of the grant
  // cycle, and the class search for the next grants runs in the accept cycle
  // (in the snapshot cycle for the first iteration). The registered classes
  // let each round-robin pick start at the beginning of its cycle.
  logic [15:0]       input_matched;
  logic [15:0]       output_matched;
  logic [15:0]       first_accept;
  logic [15:0][15:0] granted;
  logic [15:0][15:0] granted_next;
  logic [15:0][2:0]  grant_top;
  logic [15:0][2:0]  accept_top;
  logic [15:0]       accept_valid;
  logic [15:0]       accepted;
  logic [15:0]       matched_next;

  // A matched output keeps its grant and class, so they also hold the
  // schedule under construction. Its held grant is offered to its own input
  // again in later accept cycles, which accepts it again and changes nothing.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      accept_valid[i] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        accept_valid[i] = accept_valid[i] | granted[j][i];
      end
    end
    matched_next = input_matched | accept_valid;
  end

  // Grant side, one class search and one pick per output
  logic [15:0][15:0] grant_pick;
  logic [15:0][2:0]  grant_search;

  for (genvar j = 0; j < 16; j++) begin : g_grant
    logic [15:0]      search_request;
    logic [15:0][2:0] search_class;
    logic [15:0]      request;
    logic [15:0][2:0] request_class;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        search_request[i] = start ? live_valid[i][j] : snapshot_valid[i][j] && !matched_next[i];
        search_class[i] = start ? live_class[i][j] : snapshot_class[i][j];
        request[i] = snapshot_valid[i][j] && !input_matched[i];
        request_class[i] = snapshot_class[i][j];
      end
    end

    match_class_select u_search (
      .request(search_request),
      .request_class(search_class),
      .top_class(grant_search[j])
    );

    match_round_robin #(
      .NCLASS(NCLASS)
    ) u_pick (
      .request(request),
      .request_class(request_class),
      .top_class(grant_top[j]),
      .pointer(grant_pointer[j]),
      .pick(grant_pick[j])
    );

    assign granted_next[j] = output_matched[j] ? granted[j] : grant_pick[j];
  end

  // Accept side, on the transposed grants
  logic [15:0][15:0] accept_pick;
  logic [15:0][2:0]  accept_search;

  for (genvar i = 0; i < 16; i++) begin : g_accept
    logic [15:0] offer_next;
    logic [15:0] offer;

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        offer_next[j] = granted_next[j][i];
        offer[j] = granted[j][i];
      end
    end

    match_class_select u_search (
      .request(offer_next),
      .request_class(snapshot_class[i]),
      .top_class(accept_search[i])
    );

    match_round_robin #(
      .NCLASS(NCLASS)
    ) u_pick (
      .request(offer),
      .request_class(snapshot_class[i]),
      .top_class(accept_top[i]),
      .pointer(accept_pointer[i]),
      .pick(accept_pick[i])
    );
  end

  always_comb begin
    accepted = '0;
    for (int i = 0; i < 16; i++) begin
      accepted = accepted | accept_pick[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_matched <= '0;
      output_matched <= '0;
      first_accept <= '0;
      granted <= '0;
      grant_top <= '0;
      accept_top <= '0;
    end else if (start) begin
      input_matched <= '0;
      output_matched <= '0;
      first_accept <= '0;
      grant_top <= grant_search;
    end else if (grant_phase) begin
      granted <= granted_next;
      accept_top <= accept_search;
    end else if (accept_phase) begin
      input_matched <= matched_next;
      output_matched <= output_matched | accepted;
      if (iteration == 2'd0) begin
        first_accept <= accepted;
      end
      for (int j = 0; j < 16; j++) begin
        if (!output_matched[j] && !accepted[j]) begin
          grant_top[j] <= grant_search[j];
        end
      end
    end
  end

  // Local schedule
  logic [15:0]      schedule_valid;
  logic [15:0][3:0] schedule_input;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      schedule_valid[j] = output_matched[j] || accepted[j];
      schedule_input[j] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        schedule_input[j] = schedule_input[j] | (granted[j][i] ? i[3:0] : 4'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_done <= 1'b0;
      loc_valid <= '0;
      loc_input <= '0;
      loc_class <= '0;
      loc_first <= '0;
    end else begin
      loc_done <= last_accept;
      if (last_accept) begin
        for (int j = 0; j < 16; j++) begin
          loc_valid[j] <= schedule_valid[j];
          loc_input[4*j +: 4] <= schedule_valid[j] ? schedule_input[j] : 4'd0;
          loc_class[3*j +: 3] <= schedule_valid[j] ? grant_top[j] : 3'd0;
          loc_first[j] <= first_accept[j];
        end
      end
    end
  end

  // Repair classes for the voter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_class_valid <= '0;
      vote_class <= '0;
    end else if (query) begin
      for (int j = 0; j < 16; j++) begin
        vote_class_valid[j] <= live_valid[query_input[j]][j];
        vote_class[3*j +: 3] <= live_class[query_input[j]][j];
      end
    end
  end

endmodule
