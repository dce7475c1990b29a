module uop_pointer_select
  import uop_pkg::*;
(
  // next-line pointers of the lookups in RD
  input  logic [BANKS-1:0]                 nl_valid,
  input  logic [BANKS-1:0][PTR_W-1:0]      nl_ptr0,
  input  logic [BANKS-1:0][PTR_W-1:0]      nl_ptr1,

  // pointer sources and the other requests, from registers
  input  logic [BANKS-1:0]                 read_select,
  input  logic [BANKS-1:0]                 read_ok0,
  input  logic [BANKS-1:0]                 read_ok1,
  input  logic [BANKS-1:0]                 early_en,
  input  logic [BANKS-1:0][SET_W:0]        early_line,
  input  logic [BANKS-1:0]                 request_ready,
  input  logic [SET_W:0]                   request_line,

  // lookups
  output logic [BANKS-1:0]                 lk_en,
  output logic [BANKS-1:0][SET_W-1:0]      lk_set,
  output logic [BANKS-1:0]                 lk_way,
  output logic [BANKS-1:0]                 select_request
);

  logic [BANKS-1:0] live0;
  logic [BANKS-1:0] live1;
  logic             read_live;

  assign live0 = read_ok0 & nl_valid;
  assign live1 = read_ok1 & nl_valid;

  // the request yields to a live pointer source
  assign read_live = |(read_select & nl_valid);

  // Each bank's enable, set and way are one AND-OR over the source banks'
  // one-hot selects. youngest is one-hot or zero, so one source at most is
  // live, and its pointer 1 yields where its pointer 0 names the same bank.
  logic [BANKS-1:0][SET_W:0] line;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      select_request[b] = request_ready[b] & !read_live;
      lk_en[b] = early_en[b] | select_request[b];
      line[b] = early_line[b] | (request_line & {(SET_W + 1){select_request[b]}});
      for (int from = 0; from < BANKS; from++) begin
        lk_en[b] = lk_en[b]
                 | (live0[from] & nl_ptr0[from][PTR_W-1 -: BANK_W] == BANK_W'(b))
                 | (live1[from] & nl_ptr1[from][PTR_W-1 -: BANK_W] == BANK_W'(b));
        line[b] = line[b]
                | (nl_ptr0[from][SET_W:0] & {(SET_W + 1){live0[from] & nl_ptr0[from][PTR_W-1 -: BANK_W] == BANK_W'(b)}})
                | (nl_ptr1[from][SET_W:0] & {(SET_W + 1){live1[from] & nl_ptr1[from][PTR_W-1 -: BANK_W] == BANK_W'(b)
                                                          & nl_ptr0[from][PTR_W-1 -: BANK_W] != BANK_W'(b)}});
      end
      lk_set[b] = line[b][SET_W:1];
      lk_way[b] = line[b][0];
    end
  end

endmodule
