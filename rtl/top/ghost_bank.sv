// Ghost bank: update queue, read-modify-write of {tag, value} entries and the eviction queue.
module ghost_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // updates from the pickers
  input  logic         push,
  input  logic [74:0]  entry,
  output logic         room,

  // clear after reset and sweep, one address at a time
  input  logic         clear,
  input  logic [6:0]   clear_address,
  input  logic         sweep,
  input  logic [6:0]   sweep_address,
  output logic         sweep_room,

  // evicted entries, tag in bits 51:32
  output logic         evict_valid,
  output logic [51:0]  evict_data,
  input  logic         evict_pop,
  output logic         evict_full,

  output logic         update_write,
  output logic [6:0]   update_address,
  output logic         queue_full,
  output logic         busy
);

  localparam int EVICT_DEPTH = 3;

  // UPDATE QUEUE
  logic        head_valid;
  logic [74:0] head;
  logic [1:0]  queue_count;
  logic        load;

  ghost_fifo #(
    .WIDTH (75),
    .DEPTH (2)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (entry),
    .pop        (load),
    .head_valid (head_valid),
    .head       (head),
    .count      (queue_count)
  );

  assign room = queue_count != 2'd2;
  assign queue_full = !room;

  // SLOT AND TAG OF THE HEAD
  logic [31:0] value;
  logic [3:0]  x;
  logic [3:0]  y;
  logic [3:0]  z;
  logic [5:0]  modes;
  logic [4:0]  offset;
  logic [8:0]  base;
  logic [3:0]  parent_base;
  logic [2:0]  patch;
  logic [1:0]  child;
  logic [1:0]  kind;
  logic [8:0]  slot;
  logic [19:0] tag;
  logic        update_issue;

  assign {kind, child, patch, parent_base, base, offset, modes, z, y, x, value} = head;

  logic [2:0] parent_x;
  logic [2:0] parent_y;
  logic [3:0] parent_z;
  logic [3:0] parent_plane;
  logic [8:0] parent_index;
  logic [2:0] between;
  logic [2:0] child_bit;
  logic [8:0] mirror_index;

  assign parent_x = 3'((x + 4'd1) >> 1);
  assign parent_y = 3'((y + 4'd1) >> 1);
  assign parent_z = 4'((5'(z) + 5'd1) >> 1);
  assign parent_plane = parent_z - parent_base;
  assign parent_index = 9'(parent_x) + {3'd0, parent_y, 3'd0} - 9'(parent_y)
                      + {parent_plane, 5'd0} + {1'b0, parent_plane, 4'd0} + 9'(parent_plane);

  // The first axis strictly inside takes bit 0 of the child number and the second bit 1. A face
  // axis takes the child next to the box: odd below it, even above it.
  assign between = {modes[5:4] == 2'd0, modes[3:2] == 2'd0, modes[1:0] == 2'd0};
  assign child_bit[0] = between[0] ? child[0] : modes[1:0] == 2'd1;
  assign child_bit[1] = between[1] ? (between[0] ? child[1] : child[0]) : modes[3:2] == 2'd1;
  assign child_bit[2] = between[2] ? ((between[0] | between[1]) ? child[1] : child[0])
                                  : modes[5:4] == 2'd1;
  assign mirror_index = base + 9'(offset) + 9'(child);

  always_comb begin
    case (kind)
      2'd0: begin
        slot = base + 9'(offset);
        tag = {2'd0, 6'd0, x, y, z};
      end
      2'd1: begin
        slot = ~parent_index;
        tag = {2'd1, 8'd0, parent_x, parent_y, parent_z};
      end
      default: begin
        slot = ~mirror_index;
        tag = {2'd2, patch, x, child_bit[0], y, child_bit[1], z, child_bit[2]};
      end
    endcase
  end

  // READ STAGE
  // The slot and tag are registered before the read, so the read address and the forward
  // compare start from registers.
  logic        read_valid;
  logic [6:0]  read_slot;
  logic [19:0] read_tag;
  logic [31:0] read_value;

  assign load = head_valid && (!read_valid || update_issue) && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end else if (update_issue) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_slot <= slot[8:2];
      read_tag <= tag;
      read_value <= value;
    end
  end

  // ISSUE
  // An issued update may evict in the write stage, so it needs a free eviction entry
  // beyond the one that the write stage may still take.
  logic        write_valid;
  logic        write_flush;
  logic [6:0]  write_address;
  logic [19:0] write_tag;
  logic [31:0] write_value;
  logic        write_forward;
  logic [1:0]  evict_count;
  logic        issue_room;
  logic        read_enable;
  logic [6:0]  read_address;

  assign issue_room = ({1'b0, evict_count} + {2'd0, write_valid}) < 3'(EVICT_DEPTH);
  assign sweep_room = issue_room;
  assign update_issue = read_valid && issue_room && !clear && !sweep;
  assign read_enable = update_issue || sweep;
  assign read_address = sweep ? sweep_address : read_slot;

  // A clear takes the write stage as a flush without a read and without an eviction.
  logic write_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_enable || clear;
    end
  end

  // The macro returns the old word when a word is read on the edge that writes it, so
  // that word is taken from the forward register instead.
  always_ff @(posedge clk) begin
    write_flush <= sweep || clear;
    write_clear <= clear;
    write_address <= clear ? clear_address : read_address;
    write_tag <= read_tag;
    write_value <= read_value;
    write_forward <= write_valid && (write_address == read_address);
  end

  // stores of updates, for the sweep's record of touched addresses
  assign update_write = write_valid && !write_flush;
  assign update_address = write_address;

  // READ-MODIFY-WRITE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;                   // bits 63:52 are always written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [51:0] forward_word;
  logic [51:0] old_word;
  logic        hit;
  logic [31:0] new_value;
  logic [63:0] write_data;
  logic        evict;

  // One add follows the forward mux, and a single AND-OR level follows the add.
  logic [31:0] operand;
  logic [31:0] sum;
  logic        take_sum;
  logic        take_fresh;

  assign old_word = write_forward ? forward_word : read_data[51:0];
  assign operand = old_word[31:0];
  assign sum = operand + write_value;
  assign hit = !write_flush && (write_forward ? (forward_word[51:32] == write_tag)
                                              : (read_data[51:32] == write_tag));
  assign take_sum = hit;
  assign take_fresh = !write_flush && !hit;
  assign new_value = ({32{take_sum}} & sum) | ({32{take_fresh}} & write_value);
  assign evict = write_valid && !write_clear && !hit && (old_word[31:0] != 32'd0);
  assign write_data = {12'd0, write_flush ? 20'd0 : write_tag, new_value};

  always_ff @(posedge clk) begin
    forward_word <= write_data[51:0];
  end

  regfile_128x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // EVICTION QUEUE
  logic evict_head_valid;

  ghost_fifo #(
    .WIDTH (52),
    .DEPTH (EVICT_DEPTH)
  ) u_evictions (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (evict),
    .push_data  (old_word),
    .pop        (evict_pop),
    .head_valid (evict_head_valid),
    .head       (evict_data),
    .count      (evict_count)
  );

  assign evict_valid = evict_head_valid;
  assign evict_full = evict_count == 2'(EVICT_DEPTH);
  assign busy = head_valid || read_valid || write_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(clear && (read_valid || head_valid || sweep)));
      assert (!(sweep && (head_valid || read_valid || push)));
      assert (!(head_valid && slot[1:0] != 2'(BANK)));
    end
  end

endmodule
