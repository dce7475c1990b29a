package uop_model;

  import uop_pkg::*;

  typedef logic [ADDR_W-1:0] addr_t;

  typedef enum int {
    MUST_MISS,
    MUST_HIT,
    EITHER
  } presence_t;

  // address fields
  function automatic logic [BANK_W-1:0] bank_of(addr_t addr);
    return addr[6:4];
  endfunction

  function automatic logic [SET_W-1:0] set_of(addr_t addr);
    return addr[12:7];
  endfunction

  function automatic int place_of(addr_t addr);
    return int'({bank_of(addr), set_of(addr)});
  endfunction

  function automatic addr_t make_addr(int bank, int set, int tag, int offset);
    addr_t addr;
    addr = '0;
    addr[3:0] = 4'(offset);
    addr[6:4] = 3'(bank);
    addr[12:7] = 6'(set);
    addr[47:13] = 35'(tag);
    return addr;
  endfunction

  function automatic logic [PTR_W-1:0] make_ptr(addr_t addr, int way);
    return {bank_of(addr), set_of(addr), 1'(way)};
  endfunction

  // decoder output for a line, a pure function of its start address
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 32);
    return x;
  endfunction

  function automatic logic [COUNT_W-1:0] line_count(addr_t addr);
    logic [63:0] h;
    h = mix({16'h0, addr});
    return h[9:8];
  endfunction

  function automatic logic [UOP_W-1:0] line_uop(addr_t addr, int index);
    return {8'hA5, 6'd0, 2'(index), addr, mix({14'h0, 2'(index), addr})};
  endfunction

  function automatic logic [LINE_W-1:0] line_uops(addr_t addr);
    logic [LINE_W-1:0] uops;
    uops = '0;
    for (int i = 0; i <= int'(line_count(addr)); i++)
      uops[i*UOP_W +: UOP_W] = line_uop(addr, i);
    return uops;
  endfunction

  // Lines held by the cache, as far as the pins can tell. Fills are recorded
  // when the block accepts them, and the write into a way that follows is not
  // seen. Presence is therefore only claimed where the replacement rule leaves
  // no choice.
  class uop_line_model;

    int    fills_in_place[int];
    addr_t last_in_place[int];
    int    last_sample_in_place[int];
    int    fill_sample[addr_t];
    bit    uncertain[addr_t];
    bit    invalidating;
    int    clear_sample;

    function new();
      invalidating = 1'b0;
      clear_sample = 0;
    endfunction

    function void fill(addr_t addr, int sample);
      int place;
      place = place_of(addr);
      if (!fills_in_place.exists(place))
        fills_in_place[place] = 0;
      fills_in_place[place]++;
      last_in_place[place] = addr;
      last_sample_in_place[place] = sample;
      fill_sample[addr] = sample;
      if (invalidating)
        uncertain[addr] = 1'b1;
      else if (uncertain.exists(addr))
        uncertain.delete(addr);
    endfunction

    // every line goes, and fills accepted meanwhile may or may not survive
    function void invalidate_begin();
      fills_in_place.delete();
      last_in_place.delete();
      last_sample_in_place.delete();
      fill_sample.delete();
      uncertain.delete();
      invalidating = 1'b1;
    endfunction

    function void invalidate_end(int sample);
      invalidating = 1'b0;
      clear_sample = sample;
    endfunction

    function presence_t presence(addr_t addr);
      int place;
      place = place_of(addr);
      if (invalidating)
        return EITHER;
      if (!fill_sample.exists(addr))
        return MUST_MISS;
      if (uncertain.exists(addr))
        return EITHER;
      if (last_in_place[place] == addr || fills_in_place[place] <= 2)
        return MUST_HIT;
      return EITHER;
    endfunction

    function int filled_at(addr_t addr);
      return fill_sample.exists(addr) ? fill_sample[addr] : -1;
    endfunction

    function int place_filled_at(addr_t addr);
      int place;
      place = place_of(addr);
      return last_sample_in_place.exists(place) ? last_sample_in_place[place] : -1;
    endfunction

  endclass

  // issue rule over stream positions of a repeated loop: pairs unless both
  // lookups fall in one bank
  function automatic int conflicts_in(int banks[$], int first, int last);
    int count;
    int position;
    count = 0;
    position = first;
    while (position <= last) begin
      if (banks[position % banks.size()] == banks[(position + 1) % banks.size()]) begin
        count++;
        position += 1;
      end else begin
        position += 2;
      end
    end
    return count;
  endfunction

endpackage
