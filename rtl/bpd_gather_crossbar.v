// -----------------------------------------------------------------------------
// bpd_gather_crossbar.v    bank gather registers to edge slots
// -----------------------------------------------------------------------------
module bpd_gather_crossbar #(
  parameter integer SLOTS = 16
) (
  input  wire [16*11-1:0]    bank_data,
  input  wire [SLOTS-1:0]    served,
  input  wire [SLOTS*4-1:0]  bank_select,
  output reg  [SLOTS*11-1:0] slot_data
);

  reg     pick;

  // A slot that was not served reads zero
  always @(*) begin : select
    integer slot;
    integer bank;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      slot_data[slot*11 +: 11] = 11'd0;
      for (bank = 0; bank < 16; bank = bank + 1) begin
        pick                     = served[slot] & (bank_select[slot*4 +: 4] == bank[3:0]);
        slot_data[slot*11 +: 11] = slot_data[slot*11 +: 11] | ({11{pick}} & bank_data[bank*11 +: 11]);
      end
    end
  end

endmodule
