// Store-set predictor with its last-fetched-store table and training.
module lsq_store_set (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [7:0]  lookup_row,
  input  logic [3:0]  lookup_slot_valid,
  input  logic [3:0]  lookup_slot_store,
  input  logic [11:0] lookup_slot_column,
  input  logic [27:0] lookup_slot_sq_index,

  output logic        result_valid,
  output logic [3:0]  result_wait,
  output logic [27:0] result_wait_sq_index,
  output logic [3:0]  result_slot_set_valid,
  output logic [27:0] result_slot_set_id,

  input  logic        store_resolved_valid,
  input  logic [6:0]  store_resolved_sq_index,
  input  logic        squash,

  input  logic        train_valid,
  output logic        train_ready,
  input  logic [10:0] train_load_pred_index,
  input  logic [10:0] train_store_pred_index,

  input  logic        predictor_enable,

  output logic [2:0]  event_wait_count,
  output logic        event_train
);

  localparam int SLOTS = 4;
  localparam int SETS = 128;
  localparam int ROWS = 256;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // TRAINING STEPS
  // The step names the macro access at the coming edge: 1 reads the load row,
  // 2 reads the store row, 3 writes the store row and 4 writes the load row.
  logic [2:0]  train_step;
  logic [2:0]  train_step_next;
  logic        train_accept;
  logic [7:0]  train_load_row;
  logic [2:0]  train_load_column;
  logic [7:0]  train_store_row;
  logic [2:0]  train_store_column;

  assign train_accept = train_valid & train_ready;

  always_comb begin
    train_step_next = 3'd0;
    if (train_step == 3'd0 || train_step == 3'd4) begin
      if (train_accept) begin
        train_step_next = 3'd1;
      end
    end
    else begin
      train_step_next = train_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      train_step <= 3'd0;
      train_ready <= 1'b0;
      lookup_ready <= 1'b0;
      event_train <= 1'b0;
    end
    else begin
      train_step <= train_step_next;
      train_ready <= train_step_next == 3'd0 || train_step_next == 3'd4;
      lookup_ready <= train_step_next == 3'd0;
      event_train <= train_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (train_accept) begin
      train_load_row <= train_load_pred_index[10:3];
      train_load_column <= train_load_pred_index[2:0];
      train_store_row <= train_store_pred_index[10:3];
      train_store_column <= train_store_pred_index[2:0];
    end
  end

  // MACRO ACCESS
  logic        lookup_accept;
  logic        macro_enable;
  logic        macro_write_enable;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        read_row_valid;            // row on the read data was written
  logic [ROWS-1:0] row_valid;
  logic [63:0] row_data;

  assign lookup_accept = lookup_valid & lookup_ready;
  assign macro_enable = lookup_accept | (train_step != 3'd0);
  assign macro_write_enable = train_step == 3'd3 || train_step == 3'd4;

  always_comb begin
    case (train_step)
      3'd1: macro_address = train_load_row;
      3'd2: macro_address = train_store_row;
      3'd3: macro_address = train_store_row;
      3'd4: macro_address = train_load_row;
      default: macro_address = lookup_row;
    endcase
  end

  lsq_sram_1p_256x64 u_predictor_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable),
    .write_enable (macro_write_enable),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // Rows never written read as invalid, so the macro needs no initialization.
  // The row valid bit is looked up beside the macro read, because a 256-way
  // select after the read would not fit the cycle.
  always_ff @(posedge clk) begin
    read_row_valid <= row_valid[macro_address];
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (rst) begin
        row_valid[row] <= 1'b0;
      end
      else if (macro_write_enable && macro_address == row[7:0]) begin
        row_valid[row] <= 1'b1;
      end
    end
  end

  assign row_data = macro_read_data & {64{read_row_valid}};

  // SET ASSIGNMENT
  logic [63:0] load_row_data;
  logic [6:0]  set_counter;
  logic [6:0]  new_set_id;
  logic [6:0]  new_set_id_kept;
  logic        new_set;
  logic [7:0]  load_entry;
  logic [7:0]  store_entry;
  logic        same_row;

  assign load_entry = load_row_data[{train_load_column, 3'b000} +: 8];
  assign store_entry = row_data[{train_store_column, 3'b000} +: 8];
  assign same_row = train_load_row == train_store_row;

  always_comb begin
    new_set = 1'b0;
    if (load_entry[7] && store_entry[7]) begin
      if (load_entry[6:0] < store_entry[6:0]) begin
        new_set_id = load_entry[6:0];
      end
      else begin
        new_set_id = store_entry[6:0];
      end
    end
    else if (load_entry[7]) begin
      new_set_id = load_entry[6:0];
    end
    else if (store_entry[7]) begin
      new_set_id = store_entry[6:0];
    end
    else begin
      new_set_id = set_counter;
      new_set = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (train_step == 3'd2) begin
      load_row_data <= row_data;
    end
    if (train_step == 3'd3) begin
      new_set_id_kept <= new_set_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_counter <= 7'd0;
    end
    else if (train_step == 3'd3 && new_set) begin
      set_counter <= set_counter + 7'd1;
    end
  end

  // Both writes mark both entries when they share a row, so the second
  // write cannot undo the first.
  logic        write_store_row;
  logic [6:0]  write_set_id;
  logic [63:0] write_base;
  logic [7:0]  write_mark;

  assign write_store_row = train_step == 3'd3;
  assign write_set_id = write_store_row ? new_set_id : new_set_id_kept;
  assign write_base = write_store_row ? row_data : load_row_data;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      write_mark[column] = 1'b0;
      if (train_store_column == column[2:0] && (write_store_row || same_row)) begin
        write_mark[column] = 1'b1;
      end
      if (train_load_column == column[2:0] && (!write_store_row || same_row)) begin
        write_mark[column] = 1'b1;
      end
      if (write_mark[column]) begin
        macro_write_data[column*8 +: 8] = {1'b1, write_set_id};
      end
      else begin
        macro_write_data[column*8 +: 8] = write_base[column*8 +: 8];
      end
    end
  end

  // LOOKUP STAGE 1
  logic             stage1_valid;
  logic             stage1_live;          // table update still wanted
  logic [SLOTS-1:0] stage1_slot_valid;
  logic [SLOTS-1:0] stage1_slot_store;
  logic [2:0]       stage1_column [SLOTS];
  logic [6:0]       stage1_sq_index [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_live <= 1'b0;
      stage1_slot_valid <= '0;
    end
    else begin
      stage1_valid <= lookup_accept;
      stage1_live <= lookup_accept & ~squash;
      stage1_slot_valid <= lookup_slot_valid & {SLOTS{lookup_accept}};
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot_store <= lookup_slot_store;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage1_column[slot] <= lookup_slot_column[slot*3 +: 3];
      stage1_sq_index[slot] <= lookup_slot_sq_index[slot*7 +: 7];
    end
  end

  // Entries of the row
  logic [SLOTS-1:0] entry_set_valid;
  logic [6:0]       entry_set_id [SLOTS];
  logic [SLOTS-1:0] same_set [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_set_valid[slot] = stage1_slot_valid[slot] & row_data[{stage1_column[slot], 3'b111}];
      entry_set_id[slot] = row_data[{stage1_column[slot], 3'b000} +: 7];
    end
    for (int older = 0; older < SLOTS; older++) begin
      for (int younger = 0; younger < SLOTS; younger++) begin
        same_set[older][younger] = entry_set_valid[older] & entry_set_valid[younger] & (entry_set_id[older] == entry_set_id[younger]);
      end
    end
  end

  // A load waits for the youngest older store of its set in the group, ahead
  // of the table, and only the youngest store of each set updates the table.
  logic [PAIRS-1:0] group_pick;           // by slot pair, younger * (younger - 1) / 2 + older
  logic             group_found;
  logic [SLOTS-1:0] table_write;

  always_comb begin
    group_pick = '0;
    for (int younger = 1; younger < SLOTS; younger++) begin
      group_found = stage1_slot_store[younger];
      for (int older = younger - 1; older >= 0; older--) begin
        if (!group_found && stage1_slot_store[older] && same_set[older][younger]) begin
          group_pick[younger * (younger - 1) / 2 + older] = 1'b1;
          group_found = 1'b1;
        end
      end
    end
    for (int older = 0; older < SLOTS; older++) begin
      table_write[older] = stage1_slot_store[older] & entry_set_valid[older];
      for (int younger = older + 1; younger < SLOTS; younger++) begin
        if (stage1_slot_store[younger] && same_set[older][younger]) begin
          table_write[older] = 1'b0;
        end
      end
    end
  end

  // LOOKUP STAGE 2
  logic             stage2_valid;
  logic             stage2_live;
  logic [SLOTS-1:0] stage2_load;
  logic [SLOTS-1:0] stage2_set_valid;
  logic [6:0]       stage2_set_id [SLOTS];
  logic [6:0]       stage2_sq_index [SLOTS];
  logic [PAIRS-1:0] stage2_group_pick;
  logic [SLOTS-1:0] stage2_table_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_live <= 1'b0;
      stage2_load <= '0;
      stage2_set_valid <= '0;
      stage2_group_pick <= '0;
      stage2_table_write <= '0;
    end
    else begin
      stage2_valid <= stage1_valid;
      stage2_live <= stage1_live & ~squash;
      stage2_load <= stage1_slot_valid & ~stage1_slot_store;
      stage2_set_valid <= entry_set_valid;
      stage2_group_pick <= group_pick;
      stage2_table_write <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage2_set_id[slot] <= entry_set_id[slot];
      stage2_sq_index[slot] <= stage1_sq_index[slot];
    end
  end

  // LAST-FETCHED-STORE TABLE
  // Only the youngest store of a set updates, so at most one slot hits an entry.
  logic [SETS-1:0]  table_valid;
  logic [6:0]       table_sq_index [SETS];
  logic [SLOTS-1:0] table_update;
  logic [SLOTS-1:0] table_hit [SETS];
  logic [6:0]       table_write_data [SETS];

  assign table_update = stage2_table_write & {SLOTS{stage2_live & ~squash}};

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      table_write_data[set] = 7'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        table_hit[set][slot] = table_update[slot] & (stage2_set_id[slot] == set[6:0]);
        table_write_data[set] = table_write_data[set] | ({7{table_hit[set][slot]}} & stage2_sq_index[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (table_hit[set] != '0) begin
        table_sq_index[set] <= table_write_data[set];
      end
    end
  end

  // A new store of the set wins over the release of an older one.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (rst || squash) begin
        table_valid[set] <= 1'b0;
      end
      else if (table_hit[set] != '0) begin
        table_valid[set] <= 1'b1;
      end
      else if (store_resolved_valid && table_sq_index[set] == store_resolved_sq_index) begin
        table_valid[set] <= 1'b0;
      end
    end
  end

  // RESULT
  logic [SLOTS-1:0] group_wait;
  logic [6:0]       group_sq_index [SLOTS];
  logic [SLOTS-1:0] wait_slot;
  logic [6:0]       wait_sq_index [SLOTS];
  logic [2:0]       wait_count;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      group_wait[slot] = 1'b0;
      group_sq_index[slot] = 7'd0;
      for (int older = 0; older < slot; older++) begin
        if (stage2_group_pick[slot * (slot - 1) / 2 + older]) begin
          group_wait[slot] = 1'b1;
        end
        group_sq_index[slot] = group_sq_index[slot] | ({7{stage2_group_pick[slot * (slot - 1) / 2 + older]}} & stage2_sq_index[older]);
      end
    end
  end

  always_comb begin
    wait_count = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      wait_slot[slot] = group_wait[slot];
      wait_sq_index[slot] = group_sq_index[slot];
      if (!group_wait[slot]) begin
        wait_slot[slot] = stage2_load[slot] & stage2_set_valid[slot] & table_valid[stage2_set_id[slot]];
        wait_sq_index[slot] = table_sq_index[stage2_set_id[slot]];
      end
      wait_slot[slot] = wait_slot[slot] & predictor_enable;
      if (!wait_slot[slot]) begin
        wait_sq_index[slot] = 7'd0;
      end
      wait_count = wait_count + {2'd0, wait_slot[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_wait <= '0;
      result_slot_set_valid <= '0;
      event_wait_count <= 3'd0;
    end
    else begin
      result_valid <= stage2_valid;
      result_wait <= wait_slot;
      result_slot_set_valid <= stage2_set_valid;
      event_wait_count <= wait_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      result_wait_sq_index[slot*7 +: 7] <= wait_sq_index[slot];
      result_slot_set_id[slot*7 +: 7] <= stage2_set_id[slot];
    end
  end

endmodule
