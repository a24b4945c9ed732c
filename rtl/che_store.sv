// One store of five 512x64 banks with its bank arbiter. A read always gets its
// bank in the cycle it is requested. A write goes straight to its bank when the
// two-entry write buffer is empty and the bank has no read, and otherwise joins
// the buffer, which drains oldest first into a cycle without a read on the bank
// of its head. The read bus follows the bank of the last read issued two or
// more cycles ago.
module che_store (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        read_request,
  input  logic [11:0] read_word,
  input  logic        word0_capture,
  input  logic        current_load,
  input  logic        current_load_word0,
  output logic [63:0] current_word,

  input  logic        write_request,
  input  logic        write_enable,
  input  logic [11:0] write_word,
  input  logic        write_half,
  input  logic [31:0] write_data,
  input  logic [31:0] write_bits,
  input  logic        write_tag,
  output logic        overflow
);

  localparam int BANKS = 5;

  typedef struct packed {
    logic [BANKS-1:0] bank;
    logic [8:0]       row;
    logic             half;
    logic [31:0]      data;
    logic [31:0]      bits;
    logic             tag;
  } write_entry_t;

  // Revision B replaces this term by an ECO, so it stays one gate of its own
  // at the arbiter input.
  (* keep *) logic write_valid;
  assign write_valid = write_request & write_enable;

  // bank decode
  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] write_bank;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      read_bank[k] = read_request & (read_word[11:9] == 3'(k));
      write_bank[k] = write_word[11:9] == 3'(k);
    end
  end

  write_entry_t incoming;

  assign incoming.bank = write_bank;
  assign incoming.row = write_word[8:0];
  assign incoming.half = write_half;
  assign incoming.data = write_data;
  assign incoming.bits = write_bits;
  assign incoming.tag = write_tag;

  // write buffer, head first
  write_entry_t head;
  write_entry_t second;
  logic         head_valid;
  logic         second_valid;

  // grant
  // While the buffer holds a write, only its head may use the write bus, so
  // the bus source is selected by head_valid alone and stays off the compare.
  // The tag only travels with the write for the revision B gate, so it has no
  // load inside the store.
  /* verilator lint_off UNUSEDSIGNAL */
  write_entry_t     source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0] source_bank;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_enable;
  logic             drain;
  logic             push;

  assign source = head_valid ? head : incoming;
  assign source_bank = source.bank & {BANKS{head_valid | write_valid}};
  assign bank_write = source_bank & ~read_bank;
  assign bank_enable = read_bank | bank_write;

  assign drain = head_valid & ~|(head.bank & read_bank);
  assign push = write_valid & (head_valid | |(write_bank & read_bank));

  // write bus
  logic [63:0] bus_data;
  logic [63:0] bus_mask;

  assign bus_data = {source.data, source.data};
  assign bus_mask = source.half ? {source.bits, 32'b0} : {32'b0, source.bits};

  // bank addresses
  logic [8:0] bank_address [BANKS];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_address[k] = read_bank[k] ? read_word[8:0] : source.row;
    end
  end

  // buffer update
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head <= '0;
      second <= '0;
      overflow <= 1'b0;
    end else begin
      head_valid <= second_valid | (head_valid & ~drain) | push;
      second_valid <= (second_valid & (~drain | push)) | (head_valid & ~second_valid & ~drain & push);
      if (drain | ~head_valid) begin
        head <= second_valid ? second : incoming;
      end
      if (drain | ~second_valid) begin
        second <= incoming;
      end
      overflow <= push & second_valid & ~drain;
    end
  end

  // banks
  logic [63:0] bank_read_data [BANKS];

  che_sram u_bank0 (
    .clock      (clock),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (read_bank[0]),
    .address    (bank_address[0]),
    .write_data (bus_data),
    .write_mask (bus_mask),
    .read_data  (bank_read_data[0])
  );

  che_sram u_bank1 (
    .clock      (clock),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (read_bank[1]),
    .address    (bank_address[1]),
    .write_data (bus_data),
    .write_mask (bus_mask),
    .read_data  (bank_read_data[1])
  );

  che_sram u_bank2 (
    .clock      (clock),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .read       (read_bank[2]),
    .address    (bank_address[2]),
    .write_data (bus_data),
    .write_mask (bus_mask),
    .read_data  (bank_read_data[2])
  );

  che_sram u_bank3 (
    .clock      (clock),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .read       (read_bank[3]),
    .address    (bank_address[3]),
    .write_data (bus_data),
    .write_mask (bus_mask),
    .read_data  (bank_read_data[3])
  );

  che_sram u_bank4 (
    .clock      (clock),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .read       (read_bank[4]),
    .address    (bank_address[4]),
    .write_data (bus_data),
    .write_mask (bus_mask),
    .read_data  (bank_read_data[4])
  );

  // read bus
  // The bank read_data registers hold the word of the last read of their bank,
  // so the bus only needs the bank of the last read that has reached them.
  logic [BANKS-1:0] read_bank_last;
  logic [BANKS-1:0] bus_bank;
  logic [63:0]      read_bus;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_bank_last <= '0;
      bus_bank <= '0;
    end else begin
      read_bank_last <= read_bank;
      if (|read_bank_last) begin
        bus_bank <= read_bank_last;
      end
    end
  end

  always_comb begin
    read_bus = '0;
    for (int k = 0; k < BANKS; k++) begin
      read_bus = read_bus | (bank_read_data[k] & {64{bus_bank[k]}});
    end
  end

  // word-0 and current-word registers
  logic [63:0] word0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word0 <= '0;
      current_word <= '0;
    end else begin
      if (word0_capture) begin
        word0 <= read_bus;
      end
      if (current_load_word0) begin
        current_word <= word0;
      end else if (current_load) begin
        current_word <= read_bus;
      end
    end
  end

  // no read of a buffered word
  logic head_hit;
  logic second_hit;

  assign head_hit = head_valid & (head.bank == read_bank) & (head.row == read_word[8:0]);
  assign second_hit = second_valid & (second.bank == read_bank) & (second.row == read_word[8:0]);

  always_ff @(posedge clock) begin
    if (read_request) begin
      assert (!(head_hit | second_hit))
        else $error("che_store: read of word %0d meets a buffered write", read_word);
    end
  end

endmodule
