// Keys that land in a chosen bank and set
package ctc_tb_keys_pkg;
  import ctc_pkg::*;
  import ctc_ref_pkg::*;

  // Every zone of one base key, sorted by bank and set. The hash is affine in the key bits, and
  // zones taken in Gray-code order differ in one bit, so one XOR gives the next hash. Flat arrays
  // and a counting sort keep this clear of arrays of queues, which lost pushes in one simulator.
  class ctc_tb_keys;
    key_t base;
    int slot_of[65536];
    int first[NUM_BANKS * SETS + 1];
    int sorted[65536];

    function new(key_t base);
      logic [15:0] h0;
      logic [15:0] h;
      logic [15:0] basis[16];
      key_t probe;
      int gray;
      int bit_index;
      int fill_at[NUM_BANKS * SETS];
      this.base = base;
      this.base[KEY_ZONE_LSB +: 16] = 16'h0;
      h0 = crc16(this.base);
      for (int i = 0; i < 16; i++) begin
        probe = this.base;
        probe[KEY_ZONE_LSB + i] = 1'b1;
        basis[i] = crc16(probe) ^ h0;
      end

      // Slot of every zone
      h = h0;
      slot_of[0] = bank_of(h) * SETS + set_of(h);
      for (int i = 1; i < 65536; i++) begin
        bit_index = 0;
        while (!i[bit_index]) bit_index++;
        h = h ^ basis[bit_index];
        gray = i ^ (i >> 1);
        slot_of[gray] = bank_of(h) * SETS + set_of(h);
      end

      // Zones grouped by slot
      foreach (first[s]) first[s] = 0;
      for (int zone = 0; zone < 65536; zone++) first[slot_of[zone] + 1]++;
      for (int s = 1; s <= NUM_BANKS * SETS; s++) first[s] += first[s - 1];
      foreach (fill_at[s]) fill_at[s] = first[s];
      for (int zone = 0; zone < 65536; zone++) begin
        sorted[fill_at[slot_of[zone]]] = zone;
        fill_at[slot_of[zone]]++;
      end
    endfunction

    function key_t pick(int bank, int set, int nth);
      key_t key;
      int slot;
      int count;
      slot = bank * SETS + set;
      count = first[slot + 1] - first[slot];
      key = base;
      key[KEY_ZONE_LSB +: 16] = 16'(sorted[first[slot] + nth % count]);
      return key;
    endfunction
  endclass

endpackage
