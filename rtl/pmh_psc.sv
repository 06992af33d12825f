module pmh_psc #(
  // verilator lint_off UNUSEDPARAM
  parameter int KIND = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        redirect_valid,
  input  logic [4:0]  redirect_slot,
  input  logic [2:0]  redirect_thread,
  input  logic [44:0] redirect_page,
  input  logic        redirect_write,
  output logic        redirect_ready,
  input  logic        new_valid,
  input  logic [4:0]  new_slot,
  input  logic [2:0]  new_thread,
  input  logic [44:0] new_page,
  input  logic        new_write,
  output logic        new_ready,
  input  logic        walk_valid,
  input  logic [4:0]  walk_slot,
  input  logic [2:0]  walk_thread,
  input  logic [44:0] walk_page,
  input  logic        walk_write,
  output logic        walk_ready,
  input  logic        fill_valid,
  input  logic        fill_level,
  input  logic [2:0]  fill_thread,
  input  logic [44:0] fill_page,
  input  logic [39:0] fill_pointer,
  input  logic        fill_writable,
  input  logic        fill_user,
  input  logic        fill_xd,
  input  logic        fill_large,
  input  logic        fill_dirty,
  output logic        fill_ready,
  output logic        fill_pending,
  input  logic        inv_set_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [44:0] inv_page,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        inv_all,
  input  logic        parity_flip,
  output logic        result_valid,
  output logic [4:0]  result_slot,
  output logic        result_dir_hit,
  output logic [39:0] result_dir_pointer,
  output logic        result_dir_writable,
  output logic        result_dir_user,
  output logic        result_dir_xd,
  output logic        result_dir_large,
  output logic        result_dir_dirty,
  output logic        result_upper_hit,
  output logic [39:0] result_upper_pointer,
  output logic        result_upper_writable,
  output logic        result_upper_user,
  output logic        result_upper_xd,
  output logic        parity_error,
  output logic        fill_done
);

  localparam int DIR_SETS = 256;
  localparam int DIR_WAYS = 4;
  localparam int UPPER_SETS = 64;
  localparam int DIR_TAG_BITS = 31;
  localparam int UPPER_TAG_BITS = 24;

  // a 128-bit way holds {zero, parity, tag, D, PS, XD, U, W, pointer} with the pointer in bits 39:0 and
  // even parity over bits 76:0. The upper tag is 7 bits shorter and its top bits are stored as zero.
  // Bits 127:77 are written as zero, also in the other way of an upper row.
  localparam int ENTRY_BITS = 77;
  localparam int WRITABLE_BIT = 40;
  localparam int USER_BIT = 41;
  localparam int XD_BIT = 42;
  localparam int LARGE_BIT = 43;
  localparam int DIRTY_BIT = 44;
  localparam int TAG_LSB = 45;
  localparam int PARITY_BIT = 76;

  logic                      fill_write;
  logic                      fill_drop;
  logic                      fill_take;
  logic                      buffer_valid;
  logic                      buffer_level;
  logic [2:0]                buffer_thread;
  logic [44:0]               buffer_page;
  logic [39:0]               buffer_pointer;
  logic                      buffer_writable;
  logic                      buffer_user;
  logic                      buffer_xd;
  logic                      buffer_large;
  logic                      buffer_dirty;
  logic                      buffer_waited;
  logic                      walk_waited;
  logic                      port_free;
  logic                      lookup_q;
  logic                      grant_lookup;
  logic                      grant_fill;
  logic [2:0]                access_thread;
  // verilator lint_off UNUSEDSIGNAL
  logic [44:0]               access_page;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]                access_dir_index;
  logic [5:0]                access_upper_index;
  logic [15:0]               access_dir_high;
  logic [7:0]                access_upper_high;
  logic [4:0]                access_slot;
  logic                      access_write;
  logic [7:0]                op_dir_index;
  logic [5:0]                op_upper_index;
  logic [15:0]               op_dir_high;
  logic [15:0]               op_dir_low;
  logic [7:0]                op_upper_high;
  logic [7:0]                op_upper_low;
  logic [DIR_TAG_BITS-1:0]   op_dir_tag;
  logic [UPPER_TAG_BITS-1:0] op_upper_tag;
  logic [4:0]                op_slot;
  logic                      op_write;
  logic                      flip_armed;
  logic                      parity_owed;

  logic [DIR_WAYS-1:0]       dir_valid [DIR_SETS];
  logic [2:0]                dir_lru [DIR_SETS];
  logic [1:0]                upper_valid [UPPER_SETS];
  logic [UPPER_SETS-1:0]     upper_lru;

  logic                      dir_enable [DIR_WAYS];
  logic                      dir_write_enable [DIR_WAYS];
  logic [7:0]                dir_address;
  logic [127:0]              dir_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]              dir_read_data [DIR_WAYS];
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]              upper_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                      upper_enable;
  logic                      upper_write_enable;
  logic [5:0]                upper_address;
  logic [255:0]              upper_write_data;

  logic [ENTRY_BITS-1:0]     dir_entry [DIR_WAYS];
  logic [ENTRY_BITS-1:0]     upper_entry [2];
  logic [DIR_WAYS-1:0]       dir_valid_stored;
  logic [2:0]                dir_lru_stored;
  logic [1:0]                upper_valid_stored;
  logic                      upper_lru_stored;
  logic                      dir_bypass;
  logic                      upper_bypass;
  logic [DIR_WAYS-1:0]       dir_valid_set;
  logic [2:0]                dir_lru_set;
  logic [1:0]                upper_valid_set;
  logic                      upper_lru_set;
  logic [DIR_WAYS-1:0]       dir_match;
  logic [DIR_WAYS-1:0]       dir_parity_bad;
  logic [DIR_WAYS-1:0]       dir_good;
  logic [DIR_WAYS-1:0]       dir_hit_way;
  logic [1:0]                upper_match;
  logic [1:0]                upper_parity_bad;
  logic [1:0]                upper_good;
  logic [1:0]                upper_hit_way;
  logic [ENTRY_BITS-1:0]     dir_hit_entry;
  logic [ENTRY_BITS-1:0]     upper_hit_entry;
  logic                      dir_hit;
  logic                      upper_hit;
  logic                      dir_error;
  logic                      upper_error;
  logic [DIR_WAYS-1:0]       dir_victim_way;
  logic [DIR_WAYS-1:0]       dir_fill_way;
  logic [1:0]                upper_fill_way;
  logic                      dir_fill_write;
  logic                      upper_fill_write;
  logic [ENTRY_BITS-1:0]     fill_dir_entry;
  logic [ENTRY_BITS-1:0]     fill_upper_entry;
  logic [DIR_WAYS-1:0]       dir_valid_set_next;
  logic [1:0]                upper_valid_set_next;
  // verilator lint_off UNUSEDSIGNAL
  logic [DIR_WAYS-1:0]       dir_touch_way;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                dir_touch_number;
  logic                      dir_touch;
  logic [2:0]                dir_lru_set_next;
  logic                      upper_touch_way1;
  logic                      upper_touch;
  logic [7:0]                inv_dir_index;
  logic [5:0]                inv_upper_index;
  logic                      dir_op_clear;
  logic                      upper_op_clear;
  logic [15:0]               update_dir_high;
  logic [15:0]               update_dir_low;
  logic [DIR_WAYS-1:0]       update_dir_valid;
  logic [2:0]                update_dir_lru;
  logic [7:0]                update_upper_high;
  logic [7:0]                update_upper_low;
  logic [1:0]                update_upper_valid;
  logic                      update_upper_lru;
  logic [DIR_WAYS-1:0]       dir_row_stored_valid [16];
  logic [2:0]                dir_row_stored_lru [16];
  logic                      dir_row_update;
  logic [15:0]               dir_row_clear;
  logic [15:0]               dir_row_load;
  logic [15:0]               dir_row_hold;
  logic [DIR_WAYS-1:0]       dir_row_valid [16];
  logic [2:0]                dir_row_lru [16];
  logic [1:0]                upper_row_stored_valid [8];
  logic [7:0]                upper_row_stored_lru;
  logic                      upper_row_update;
  logic [7:0]                upper_row_clear;
  logic [7:0]                upper_row_load;
  logic [7:0]                upper_row_hold;
  logic [1:0]                upper_row_valid [8];
  logic [7:0]                upper_row_lru;
  logic [DIR_SETS-1:0]       dir_set_select;
  logic [DIR_SETS-1:0]       dir_set_clear;
  logic [DIR_SETS-1:0]       dir_set_load;
  logic [DIR_SETS-1:0]       dir_set_hold;
  logic [UPPER_SETS-1:0]     upper_set_select;
  logic [UPPER_SETS-1:0]     upper_set_clear;
  logic [UPPER_SETS-1:0]     upper_set_load;
  logic [UPPER_SETS-1:0]     upper_set_hold;
  logic [2:0]                dir_lru_bus;
  logic                      upper_lru_bus;

  // fill buffer
  assign fill_ready = ~rst & ~buffer_valid;
  assign fill_take = fill_valid & fill_ready;
  assign fill_pending = buffer_valid | fill_write;

  // an invalidation drops the buffered fill and cancels the write of a fill in its read cycle, since
  // that write would follow the clear and leave a stale entry
  assign fill_drop = inv_all | inv_set_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (fill_take) begin
      buffer_valid <= ~fill_drop;
    end else if (grant_fill | fill_drop) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      buffer_level <= fill_level;
      buffer_thread <= fill_thread;
      buffer_page <= fill_page;
      buffer_pointer <= fill_pointer;
      buffer_writable <= fill_writable;
      buffer_user <= fill_user;
      buffer_xd <= fill_xd;
      buffer_large <= fill_large;
      buffer_dirty <= fill_dirty;
    end
  end

  // port arbiter: redirect, waited fill, waited walk lookup, new lookup, fill, walk lookup
  // The waited flags are flops, so the new lookup's path to the macro inputs gains only an early select.
  // A fill or walk lookup that loses keeps its request, so each flag implies its valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_waited <= 1'b0;
      walk_waited <= 1'b0;
    end else begin
      buffer_waited <= buffer_valid & ~grant_fill & ~fill_drop;
      walk_waited <= walk_valid & ~walk_ready;
    end
  end

  assign port_free = ~rst & ~fill_write;
  assign redirect_ready = port_free;
  assign new_ready = port_free & ~redirect_valid & ~buffer_waited & ~walk_waited;
  assign walk_ready = port_free & ~redirect_valid & ~buffer_waited & (walk_waited | (~new_valid & ~buffer_valid));

  assign grant_lookup = (redirect_valid & redirect_ready) | (new_valid & new_ready) | (walk_valid & walk_ready);
  assign grant_fill = port_free & ~redirect_valid & buffer_valid & (buffer_waited | (~walk_waited & ~new_valid));

  always_comb begin
    if (redirect_valid) begin
      access_thread = redirect_thread;
      access_page = redirect_page;
    end else if (buffer_waited) begin
      access_thread = buffer_thread;
      access_page = buffer_page;
    end else if (walk_waited) begin
      access_thread = walk_thread;
      access_page = walk_page;
    end else if (new_valid) begin
      access_thread = new_thread;
      access_page = new_page;
    end else if (buffer_valid) begin
      access_thread = buffer_thread;
      access_page = buffer_page;
    end else begin
      access_thread = walk_thread;
      access_page = walk_page;
    end
  end

  always_comb begin
    if (redirect_valid) begin
      access_slot = redirect_slot;
      access_write = redirect_write;
    end else if (new_valid & ~walk_waited) begin
      access_slot = new_slot;
      access_write = new_write;
    end else begin
      access_slot = walk_slot;
      access_write = walk_write;
    end
  end

  // directory index a[28:21], upper index a[35:30]
  assign access_dir_index = access_page[16:9];
  assign access_upper_index = access_page[23:18];
  assign access_dir_high = 16'b1 << access_dir_index[7:4];
  assign access_upper_high = 8'b1 << access_upper_index[5:3];

  // operation registers for the compare cycle. The set indices are also kept predecoded in two one-hot
  // halves, which takes the index decoders off the valid-bit read ahead of the fill way select.
  always_ff @(posedge clk) begin
    op_dir_index <= access_dir_index;
    op_upper_index <= access_upper_index;
    op_dir_high <= access_dir_high;
    op_dir_low <= 16'b1 << access_dir_index[3:0];
    op_upper_high <= access_upper_high;
    op_upper_low <= 8'b1 << access_upper_index[2:0];
    op_dir_tag <= {access_thread, access_page[44:17]};
    op_upper_tag <= {access_thread, access_page[44:24]};
    op_slot <= access_slot;
    op_write <= access_write;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      lookup_q <= grant_lookup;
      fill_write <= grant_fill & ~fill_drop;
    end
  end

  // macro pins. The buffer is free in the write cycle but is loaded only at its end, so it still holds
  // the fill being written.
  assign dir_fill_write = fill_write & ~buffer_level;
  assign upper_fill_write = fill_write & buffer_level;
  assign dir_address = fill_write ? op_dir_index : access_dir_index;
  assign upper_address = fill_write ? op_upper_index : access_upper_index;
  assign dir_write_data = {{(128 - ENTRY_BITS){1'b0}}, fill_dir_entry};
  assign upper_enable = grant_lookup | (grant_fill & buffer_level) | upper_fill_write;
  assign upper_write_enable = upper_fill_write;

  always_comb begin
    if (upper_fill_way[1]) begin
      upper_write_data = {{(128 - ENTRY_BITS){1'b0}}, fill_upper_entry, {(128 - ENTRY_BITS){1'b0}}, upper_entry[0]};
    end else begin
      upper_write_data = {{(128 - ENTRY_BITS){1'b0}}, upper_entry[1], {(128 - ENTRY_BITS){1'b0}}, fill_upper_entry};
    end
  end

  for (genvar w = 0; w < DIR_WAYS; w++) begin : g_dir_way
    assign dir_enable[w] = grant_lookup | (grant_fill & ~buffer_level) | (dir_fill_write & dir_fill_way[w]);
    assign dir_write_enable[w] = dir_fill_write & dir_fill_way[w];

    pmh_sram_256x128 u_dir_sram (
      .clk          (clk),
      .enable       (dir_enable[w]),
      .write_enable (dir_write_enable[w]),
      .address      (dir_address),
      .write_data   (dir_write_data),
      .read_data    (dir_read_data[w])
    );

    // compare cycle
    assign dir_entry[w] = dir_read_data[w][ENTRY_BITS-1:0];
    assign dir_match[w] = dir_valid_set[w] & (dir_entry[w][PARITY_BIT-1:TAG_LSB] == op_dir_tag);
    assign dir_parity_bad[w] = ^dir_entry[w];
    assign dir_good[w] = dir_match[w] & ~dir_parity_bad[w];
  end

  pmh_sram_64x256 u_upper_sram (
    .clk          (clk),
    .enable       (upper_enable),
    .write_enable (upper_write_enable),
    .address      (upper_address),
    .write_data   (upper_write_data),
    .read_data    (upper_read_data)
  );

  for (genvar w = 0; w < 2; w++) begin : g_upper_way
    assign upper_entry[w] = upper_read_data[128*w+ENTRY_BITS-1:128*w];
    assign upper_match[w] = upper_valid_set[w] & (upper_entry[w][TAG_LSB+UPPER_TAG_BITS-1:TAG_LSB] == op_upper_tag);
    assign upper_parity_bad[w] = ^upper_entry[w];
    assign upper_good[w] = upper_match[w] & ~upper_parity_bad[w];
  end

  // row of the addressed sets. The row that the access index selects is copied at the macro read edge,
  // so that the compare cycle selects among the 16 sets of the copy instead of the whole array. The copy
  // takes the update and the clears of that edge exactly as the set flops do.
  assign dir_row_update = |(update_dir_high & access_dir_high);
  assign upper_row_update = |(update_upper_high & access_upper_high);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      dir_row_stored_valid[j] = '0;
      dir_row_stored_lru[j] = '0;
      for (int r = 0; r < 16; r++) begin
        dir_row_stored_valid[j] = dir_row_stored_valid[j] | ({DIR_WAYS{access_dir_high[r]}} & dir_valid[16 * r + j]);
        dir_row_stored_lru[j] = dir_row_stored_lru[j] | ({3{access_dir_high[r]}} & dir_lru[16 * r + j]);
      end
      dir_row_clear[j] = rst | inv_all | (inv_set_valid & (inv_dir_index == {access_dir_index[7:4], 4'(j)}));
      dir_row_load[j] = dir_row_update & update_dir_low[j] & ~dir_row_clear[j];
      dir_row_hold[j] = ~(dir_row_update & update_dir_low[j]) & ~dir_row_clear[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      upper_row_stored_valid[j] = '0;
      upper_row_stored_lru[j] = 1'b0;
      for (int r = 0; r < 8; r++) begin
        upper_row_stored_valid[j] = upper_row_stored_valid[j] | ({2{access_upper_high[r]}} & upper_valid[8 * r + j]);
        upper_row_stored_lru[j] = upper_row_stored_lru[j] | (access_upper_high[r] & upper_lru[8 * r + j]);
      end
      upper_row_clear[j] = rst | inv_all | (inv_set_valid & (inv_upper_index == {access_upper_index[5:3], 3'(j)}));
      upper_row_load[j] = upper_row_update & update_upper_low[j] & ~upper_row_clear[j];
      upper_row_hold[j] = ~(upper_row_update & update_upper_low[j]) & ~upper_row_clear[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      dir_row_valid[j] <= ({DIR_WAYS{dir_row_load[j]}} & update_dir_valid) | ({DIR_WAYS{dir_row_hold[j]}} & dir_row_stored_valid[j]);
      dir_row_lru[j] <= ({3{dir_row_load[j]}} & update_dir_lru) | ({3{dir_row_hold[j]}} & dir_row_stored_lru[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      upper_row_valid[j] <= ({2{upper_row_load[j]}} & update_upper_valid) | ({2{upper_row_hold[j]}} & upper_row_stored_valid[j]);
      upper_row_lru[j] <= (upper_row_load[j] & update_upper_lru) | (upper_row_hold[j] & upper_row_stored_lru[j]);
    end
  end

  // state of the addressed sets
  always_comb begin
    dir_valid_stored = '0;
    dir_lru_stored = '0;
    for (int j = 0; j < 16; j++) begin
      dir_valid_stored = dir_valid_stored | ({DIR_WAYS{op_dir_low[j]}} & dir_row_valid[j]);
      dir_lru_stored = dir_lru_stored | ({3{op_dir_low[j]}} & dir_row_lru[j]);
    end
  end

  always_comb begin
    upper_valid_stored = '0;
    upper_lru_stored = 1'b0;
    for (int j = 0; j < 8; j++) begin
      upper_valid_stored = upper_valid_stored | ({2{op_upper_low[j]}} & upper_row_valid[j]);
      upper_lru_stored = upper_lru_stored | (op_upper_low[j] & upper_row_lru[j]);
    end
  end

  // the update of the previous access is still in its register, so it is forwarded to an access of the
  // same set
  assign dir_bypass = |(update_dir_high & op_dir_high) & |(update_dir_low & op_dir_low);
  assign upper_bypass = |(update_upper_high & op_upper_high) & |(update_upper_low & op_upper_low);
  assign dir_valid_set = dir_bypass ? update_dir_valid : dir_valid_stored;
  assign dir_lru_set = dir_bypass ? update_dir_lru : dir_lru_stored;
  assign upper_valid_set = upper_bypass ? update_upper_valid : upper_valid_stored;
  assign upper_lru_set = upper_bypass ? update_upper_lru : upper_lru_stored;

  // priority way select
  always_comb begin
    dir_hit_way = 4'b0000;
    if (dir_good[0]) begin
      dir_hit_way = 4'b0001;
    end else if (dir_good[1]) begin
      dir_hit_way = 4'b0010;
    end else if (dir_good[2]) begin
      dir_hit_way = 4'b0100;
    end else if (dir_good[3]) begin
      dir_hit_way = 4'b1000;
    end
  end

  assign upper_hit_way = {upper_good[1] & ~upper_good[0], upper_good[0]};

  always_comb begin
    dir_hit_entry = '0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      dir_hit_entry = dir_hit_entry | ({ENTRY_BITS{dir_hit_way[w]}} & dir_entry[w]);
    end
  end

  assign upper_hit_entry = ({ENTRY_BITS{upper_hit_way[0]}} & upper_entry[0]) | ({ENTRY_BITS{upper_hit_way[1]}} & upper_entry[1]);
  assign dir_hit = |dir_good;
  assign upper_hit = |upper_good;
  assign dir_error = lookup_q & |(dir_match & dir_parity_bad);
  assign upper_error = lookup_q & |(upper_match & upper_parity_bad);

  // lookup result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_q;
    end
  end

  // a write that finds a clean 2 MB entry must walk to the leaf to see its dirty bit
  always_ff @(posedge clk) begin
    result_slot <= op_slot;
    result_dir_hit <= lookup_q & dir_hit & ~(op_write & dir_hit_entry[LARGE_BIT] & ~dir_hit_entry[DIRTY_BIT]);
    result_dir_pointer <= dir_hit_entry[39:0];
    result_dir_writable <= dir_hit_entry[WRITABLE_BIT];
    result_dir_user <= dir_hit_entry[USER_BIT];
    result_dir_xd <= dir_hit_entry[XD_BIT];
    result_dir_large <= dir_hit_entry[LARGE_BIT];
    result_dir_dirty <= dir_hit_entry[DIRTY_BIT];
    result_upper_hit <= lookup_q & upper_hit;
    result_upper_pointer <= upper_hit_entry[39:0];
    result_upper_writable <= upper_hit_entry[WRITABLE_BIT];
    result_upper_user <= upper_hit_entry[USER_BIT];
    result_upper_xd <= upper_hit_entry[XD_BIT];
  end

  // parity error pulses, a second one follows when both caches fail in one lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
      parity_owed <= 1'b0;
    end else begin
      parity_error <= dir_error | upper_error | parity_owed;
      parity_owed <= (dir_error & upper_error) | (parity_owed & (dir_error | upper_error));
    end
  end

  // fill way: the way holding the tag, else the first free way, else the replacement victim
  always_comb begin
    case (dir_lru_set[0])
      1'b0: dir_victim_way = dir_lru_set[1] ? 4'b0010 : 4'b0001;
      default: dir_victim_way = dir_lru_set[2] ? 4'b1000 : 4'b0100;
    endcase
  end

  always_comb begin
    dir_fill_way = dir_victim_way;
    if (dir_match[0]) begin
      dir_fill_way = 4'b0001;
    end else if (dir_match[1]) begin
      dir_fill_way = 4'b0010;
    end else if (dir_match[2]) begin
      dir_fill_way = 4'b0100;
    end else if (dir_match[3]) begin
      dir_fill_way = 4'b1000;
    end else if (!dir_valid_set[0]) begin
      dir_fill_way = 4'b0001;
    end else if (!dir_valid_set[1]) begin
      dir_fill_way = 4'b0010;
    end else if (!dir_valid_set[2]) begin
      dir_fill_way = 4'b0100;
    end else if (!dir_valid_set[3]) begin
      dir_fill_way = 4'b1000;
    end
  end

  always_comb begin
    if (upper_match[0]) begin
      upper_fill_way = 2'b01;
    end else if (upper_match[1]) begin
      upper_fill_way = 2'b10;
    end else if (!upper_valid_set[0]) begin
      upper_fill_way = 2'b01;
    end else if (!upper_valid_set[1]) begin
      upper_fill_way = 2'b10;
    end else begin
      upper_fill_way = upper_lru_set ? 2'b10 : 2'b01;
    end
  end

  // fill entries, parity inverted once after an arm
  always_comb begin
    fill_dir_entry = '0;
    fill_dir_entry[39:0] = buffer_pointer;
    fill_dir_entry[WRITABLE_BIT] = buffer_writable;
    fill_dir_entry[USER_BIT] = buffer_user;
    fill_dir_entry[XD_BIT] = buffer_xd;
    fill_dir_entry[LARGE_BIT] = buffer_large;
    fill_dir_entry[DIRTY_BIT] = buffer_dirty;
    fill_upper_entry = fill_dir_entry;
    fill_dir_entry[PARITY_BIT-1:TAG_LSB] = op_dir_tag;
    fill_upper_entry[TAG_LSB+UPPER_TAG_BITS-1:TAG_LSB] = op_upper_tag;
    fill_dir_entry[PARITY_BIT] = ^fill_dir_entry[PARITY_BIT-1:0] ^ flip_armed;
    fill_upper_entry[PARITY_BIT] = ^fill_upper_entry[PARITY_BIT-1:0] ^ flip_armed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_armed <= 1'b0;
    end else if (parity_flip) begin
      flip_armed <= 1'b1;
    end else if (fill_write) begin
      flip_armed <= 1'b0;
    end
  end

  assign fill_done = fill_write;

  // valid bits and replacement state of the addressed sets
  assign dir_valid_set_next = (dir_valid_set & ~({DIR_WAYS{lookup_q}} & dir_match & dir_parity_bad)) | ({DIR_WAYS{dir_fill_write}} & dir_fill_way);
  assign upper_valid_set_next = (upper_valid_set & ~({2{lookup_q}} & upper_match & upper_parity_bad)) | ({2{upper_fill_write}} & upper_fill_way);

  assign dir_touch_way = dir_fill_write ? dir_fill_way : dir_hit_way;
  assign dir_touch = dir_fill_write | (lookup_q & dir_hit);
  assign upper_touch_way1 = upper_fill_write ? upper_fill_way[1] : upper_hit_way[1];
  assign upper_touch = upper_fill_write | (lookup_q & upper_hit);

  // tree pLRU: bit 0 picks the pair, bits 1 and 2 the way within it; a touch points them away
  assign dir_touch_number = {dir_touch_way[2] | dir_touch_way[3], dir_touch_way[1] | dir_touch_way[3]};

  always_comb begin
    dir_lru_set_next = dir_lru_set;
    dir_lru_set_next[0] = ~dir_touch_number[1];
    if (dir_touch_number[1]) begin
      dir_lru_set_next[2] = ~dir_touch_number[0];
    end else begin
      dir_lru_set_next[1] = ~dir_touch_number[0];
    end
  end

  assign inv_dir_index = inv_page[16:9];
  assign inv_upper_index = inv_page[23:18];

  // update register. An access writes its set back one cycle later. An invalidation of that set in the
  // access cycle cancels the update, which would otherwise revive the cleared set.
  assign dir_op_clear = inv_all | (inv_set_valid & (inv_dir_index == op_dir_index));
  assign upper_op_clear = inv_all | (inv_set_valid & (inv_upper_index == op_upper_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      update_dir_high <= '0;
      update_upper_high <= '0;
    end else begin
      update_dir_high <= (lookup_q | fill_write) & ~dir_op_clear ? op_dir_high : '0;
      update_upper_high <= (lookup_q | fill_write) & ~upper_op_clear ? op_upper_high : '0;
    end
  end

  always_ff @(posedge clk) begin
    update_dir_low <= op_dir_low;
    update_dir_valid <= dir_valid_set_next;
    update_dir_lru <= dir_lru_bus;
    update_upper_low <= op_upper_low;
    update_upper_valid <= upper_valid_set_next;
    update_upper_lru <= upper_lru_bus;
  end

  // every set flop takes (load & new value) | (hold & old value), which keeps one gate per bit. A cleared
  // set loads zero, pLRU included. Clearing the pLRU of an invalidated set is harmless because free ways
  // are taken first.
  always_comb begin
    for (int s = 0; s < DIR_SETS; s++) begin
      dir_set_select[s] = update_dir_high[s / 16] & update_dir_low[s % 16];
      dir_set_clear[s] = rst | inv_all | (inv_set_valid & (inv_dir_index == 8'(s)));
      dir_set_load[s] = dir_set_select[s] & ~dir_set_clear[s];
      dir_set_hold[s] = ~dir_set_select[s] & ~dir_set_clear[s];
    end
  end

  always_comb begin
    for (int s = 0; s < UPPER_SETS; s++) begin
      upper_set_select[s] = update_upper_high[s / 8] & update_upper_low[s % 8];
      upper_set_clear[s] = rst | inv_all | (inv_set_valid & (inv_upper_index == 6'(s)));
      upper_set_load[s] = upper_set_select[s] & ~upper_set_clear[s];
      upper_set_hold[s] = ~upper_set_select[s] & ~upper_set_clear[s];
    end
  end

  assign dir_lru_bus = dir_touch ? dir_lru_set_next : dir_lru_set;
  assign upper_lru_bus = upper_touch ? ~upper_touch_way1 : upper_lru_set;

  always_ff @(posedge clk) begin
    for (int s = 0; s < DIR_SETS; s++) begin
      dir_valid[s] <= ({DIR_WAYS{dir_set_load[s]}} & update_dir_valid) | ({DIR_WAYS{dir_set_hold[s]}} & dir_valid[s]);
      dir_lru[s] <= ({3{dir_set_load[s]}} & update_dir_lru) | ({3{dir_set_hold[s]}} & dir_lru[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < UPPER_SETS; s++) begin
      upper_valid[s] <= ({2{upper_set_load[s]}} & update_upper_valid) | ({2{upper_set_hold[s]}} & upper_valid[s]);
      upper_lru[s] <= (upper_set_load[s] & update_upper_lru) | (upper_set_hold[s] & upper_lru[s]);
    end
  end

endmodule
