// Slot scheduler of one bank.
// A slot is two cycles: the issue register loads at the end of the first and the macros read at the
// end of the second. One operation issues per slot, fill first, then AGE, then the oldest lookup, then
// EXPIRE, each only while the queues behind it have room reserved for its results. While a backlog of
// lookups waits, an AGE lets them go first for up to AGE_PATIENCE slots. After reset the macros' key
// lines are swept invalid, one set per slot, before anything issues.
module ctc_bank_sched
  import ctc_pkg::*;
#(
  localparam int PAYLOAD_W = 128 + B_RESYNC0 + 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 mbist_mode,

  // Oldest lookup
  input  logic                 lookup_valid,
  input  logic [SET_W-1:0]     lookup_set,
  input  logic [KEY_W-1:0]     lookup_key,
  input  logic [PAYLOAD_W-1:0] lookup_request,
  output logic                 lookup_take,
  input  logic                 lookup_backlog,

  // Oldest fill
  input  logic                 fill_valid,
  input  logic [SET_W-1:0]     fill_set,
  input  logic [KEY_W-1:0]     fill_key,
  input  logic [PAYLOAD_W-1:0] fill_ctx,
  input  logic                 fill_absent,
  output logic                 fill_take,

  // Aging
  input  logic                 age_valid,
  input  logic [SET_W-1:0]     age_set,
  output logic                 age_take,
  output logic                 age_done,

  // Expire queue head
  input  logic                 expire_valid,
  input  logic [SET_W-1:0]     expire_set,
  input  logic                 expire_way,
  output logic                 expire_take,

  // Room behind the pipeline
  input  logic                 record_room,
  input  logic                 verdict_room,
  input  logic                 expire_room,

  // Slot phase and init sweep
  output logic                 read_cycle,
  output logic                 sweep_write,
  output logic [SET_W-1:0]     sweep_set,
  output logic                 init_done,

  // Issue register
  output logic                 issue_lookup,
  output logic                 issue_fill,
  output logic                 issue_age,
  output logic                 issue_expire,
  output logic                 issue_forward,
  output logic [SET_W-1:0]     issue_set,
  output logic [KEY_W-1:0]     issue_key,
  output logic [PAYLOAD_W-1:0] issue_payload,
  output logic                 issue_absent,
  output logic                 issue_way
);

  // Slot phase
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= !read_cycle;
    end
  end

  // Init sweep
  assign sweep_write = !init_done & !mbist_mode & !read_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_set <= sweep_set + 1'b1;
      init_done <= sweep_set == '1;
    end
  end

  // Pending AGE
  logic             age_pending;
  logic [SET_W-1:0] age_pending_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_pending <= 1'b0;
      age_done <= 1'b0;
    end else begin
      age_pending <= age_valid | (age_pending & !age_take);
      age_done <= age_take;
    end
  end

  always_ff @(posedge clk) begin
    if (age_valid) begin
      age_pending_set <= age_set;
    end
  end

  // Slot choice
  logic slot_open;
  logic fill_ready;
  logic age_ready;
  logic age_blocked;
  logic lookup_ready;
  logic expire_ready;

  assign slot_open = !read_cycle & init_done & !mbist_mode;
  assign fill_ready = fill_valid & record_room;
  assign age_ready = age_pending & expire_room;
  assign expire_ready = expire_valid & record_room;
  assign lookup_ready = lookup_valid & record_room & verdict_room;

  // While the input queue holds LOOKUP_BACKLOG lookups or more, a waiting AGE lets them go first, so
  // that a crowded bank does not fill its request credits and stop a port. Once the AGE has waited
  // AGE_PATIENCE slots it goes ahead, or gives its slot to an EXPIRE if the expire queue cannot take
  // it. A bank that lookups fill still takes an AGE or an EXPIRE in every AGE_PATIENCE + 1 slots, so
  // its expire queue drains and the scanner, which waits for every bank, goes on.
  localparam int AGE_PATIENCE = 15;
  localparam int AGE_WAIT_W = $clog2(AGE_PATIENCE + 1);

  logic [AGE_WAIT_W-1:0] age_wait;
  logic                  age_urgent;
  logic                  age_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_wait <= '0;
    end else if (!age_pending || age_take) begin
      age_wait <= '0;
    end else if (slot_open && !age_urgent) begin
      age_wait <= age_wait + 1'b1;
    end
  end

  assign age_urgent = age_wait == AGE_WAIT_W'(AGE_PATIENCE);
  assign age_first = age_urgent | !lookup_ready | !lookup_backlog;
  assign age_blocked = age_pending & !expire_room & expire_ready & age_first;

  assign fill_take = slot_open & fill_ready;
  assign age_take = slot_open & !fill_ready & age_ready & age_first;
  assign lookup_take = slot_open & !fill_ready & !(age_ready & age_first) & !age_blocked & lookup_ready;
  assign expire_take = slot_open & !fill_ready & !(age_ready & age_first) & (age_blocked | (!lookup_ready & expire_ready));

  // Issue register
  logic             issue_any;
  logic [SET_W-1:0] next_set;

  assign issue_any = issue_lookup | issue_fill | issue_age | issue_expire;
  assign next_set = fill_take   ? fill_set
                  : age_take    ? age_pending_set
                  : expire_take ? expire_set
                  : lookup_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_lookup <= 1'b0;
      issue_fill <= 1'b0;
      issue_age <= 1'b0;
      issue_expire <= 1'b0;
      issue_forward <= 1'b0;
    end else if (!read_cycle) begin
      issue_lookup <= lookup_take;
      issue_fill <= fill_take;
      issue_age <= age_take;
      issue_expire <= expire_take;
      issue_forward <= issue_any & (issue_set == next_set);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take | age_take | lookup_take | expire_take) begin
      issue_set <= next_set;
      issue_key <= fill_take ? fill_key : lookup_key;
      issue_payload <= fill_take ? fill_ctx : lookup_request;
      issue_absent <= fill_absent;
      issue_way <= expire_way;
    end
  end

endmodule
