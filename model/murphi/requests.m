const
  CORES: 2;

  -- Each core uses one address, where its read and its write collide. With
  -- two addresses (two rows of the bank) two cores run past five minutes.
  ADDRESSES: 1;
  VALUES: 2;
  BANKS: 4;
  QUEUE: 2;

type
  core_t: 0..CORES-1;
  address_t: 0..ADDRESSES-1;
  value_t: 0..VALUES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  command_t: enum { PRE, ACT, RD, WR };

  read_t: record
    busy: boolean;
    address: address_t;
    expected: value_t;
  end;

  stage_t: record
    valid: boolean;
    address: address_t;
  end;

  write_t: record
    busy: boolean;
    address_done: boolean;
    data_done: boolean;
    address: address_t;
    value: value_t;
    after_read: boolean;
    ordered: boolean;
    entering: boolean;
    staged: boolean;
    response_due: boolean;
    answered: boolean;
    issued: boolean;
  end;

  entry_t: record
    write: boolean;
    address: address_t;
  end;

  row_t: record
    valid: boolean;
    row: address_t;
  end;

  dfi_t: record
    valid: boolean;
    command: command_t;
    core: core_t;
    bank: bank_t;
    row: address_t;
    value: value_t;
  end;

  data_t: record
    valid: boolean;
    value: value_t;
  end;

var
  -- masters
  read: array [core_t] of read_t;
  write: array [core_t] of write_t;
  ar_now: array [core_t] of stage_t;
  aw_now: array [core_t] of boolean;
  w_now: array [core_t] of boolean;

  -- front end and queue
  decode: array [core_t] of stage_t;
  enter: array [core_t] of stage_t;
  queue: array [core_t] of array [slot_t] of entry_t;
  queued: array [core_t] of count_t;
  open_row: array [core_t] of row_t;

  -- DFI command register, device and read return
  dfi: dfi_t;
  device_open: array [bank_t] of row_t;
  memory: array [bank_t] of array [address_t] of value_t;
  returned: array [core_t] of data_t;

  -- memory as the ordering rule sees it
  reference: array [core_t] of array [address_t] of value_t;

function bank_of(c: core_t): bank_t;
begin
  return 2 * c;
end;

function offer(c: core_t): command_t;
begin
  if !open_row[c].valid then return ACT; end;
  if open_row[c].row != queue[c][0].address then return PRE; end;
  if queue[c][0].write then return WR; else return RD; end;
end;

function quiet(c: core_t): boolean;
begin
  return !read[c].busy & !write[c].busy & queued[c] = 0 & !returned[c].valid;
end;

procedure push(c: core_t; is_write: boolean; a: address_t);
begin
  assert queued[c] < QUEUE "queue entry with the queue full";
  queue[c][queued[c]].write := is_write;
  queue[c][queued[c]].address := a;
  queued[c] := queued[c] + 1;
end;

procedure pop(c: core_t);
begin
  for k: slot_t do
    if k + 1 < queued[c] then
      queue[c][k] := queue[c][k + 1];
    end;
  end;
  queued[c] := queued[c] - 1;
  undefine queue[c][queued[c]];
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.address;
end;

procedure clear_write(c: core_t);
begin
  undefine write[c];
  write[c].busy := false;
  write[c].address_done := false;
  write[c].data_done := false;
  write[c].ordered := false;
  write[c].entering := false;
  write[c].response_due := false;
end;

-- handshakes in the current cycle

ruleset c: core_t; a: address_t do
rule "AR handshake"
  !read[c].busy & !ar_now[c].valid
==>
begin
  read[c].busy := true;
  read[c].address := a;
  ar_now[c].valid := true;
  ar_now[c].address := a;
end;
end;

-- A write may be made to wait for R of the read in flight, as a copy engine
-- does when it writes what it has read.
ruleset c: core_t; a: address_t; after_read: boolean do
rule "AW handshake"
  !write[c].address_done & !aw_now[c] & (!after_read | read[c].busy)
==>
begin
  write[c].busy := true;
  write[c].address_done := true;
  write[c].address := a;
  write[c].after_read := after_read;
  aw_now[c] := true;
end;
end;

ruleset c: core_t; v: value_t do
rule "W handshake"
  write[c].address_done & !write[c].data_done & !w_now[c]
  & !(write[c].after_read & read[c].busy)
==>
begin
  write[c].data_done := true;
  write[c].value := v;
  w_now[c] := true;
end;
end;

-- The front end is modelled cycle by cycle, because the ordering rule is
-- stated in cycles. Everything behind the queue exchanges messages in any
-- order and at any speed.

rule "cycle"
var ordering: boolean;
begin
  for c: core_t do
    -- the read handshaken two cycles ago enters ahead of the write ordered
    -- in the last cycle
    if enter[c].valid then
      push(c, false, enter[c].address);
    end;
    if write[c].entering then
      push(c, true, write[c].address);
      write[c].entering := false;
      write[c].response_due := true;
    end;

    enter[c] := decode[c];

    ordering := write[c].address_done & write[c].data_done & !write[c].ordered & (aw_now[c] | w_now[c]);
    if ordering then
      reference[c][write[c].address] := write[c].value;
      write[c].ordered := true;
      write[c].entering := true;
      write[c].staged := false;
      write[c].response_due := false;
      write[c].answered := false;
      write[c].issued := false;
    end;

    -- a read handshaken in the ordering cycle sees the write
    decode[c] := ar_now[c];
    if ar_now[c].valid then
      read[c].expected := reference[c][ar_now[c].address];
    end;

    clear_stage(ar_now[c]);
    aw_now[c] := false;
    w_now[c] := false;
  end;
end;

-- behind the queue

ruleset c: core_t do
rule "write data staged"
  write[c].ordered & !write[c].staged & !write[c].issued
==>
begin
  write[c].staged := true;
end;
end;

ruleset c: core_t do
rule "grant"
  queued[c] > 0 & !dfi.valid & (offer(c) != WR | write[c].staged)
==>
var command: command_t;
begin
  command := offer(c);
  dfi.valid := true;
  dfi.command := command;
  dfi.core := c;
  dfi.bank := bank_of(c);
  dfi.row := queue[c][0].address;
  switch command
  case PRE:
    open_row[c].valid := false;
    undefine open_row[c].row;
  case ACT:
    open_row[c].valid := true;
    open_row[c].row := queue[c][0].address;
  case RD:
    pop(c);
  case WR:
    dfi.value := write[c].value;
    pop(c);
    write[c].issued := true;
    if write[c].answered then clear_write(c); end;
  end;
end;
end;

rule "device"
  dfi.valid
==>
var b: bank_t;
begin
  b := dfi.bank;
  assert b / 2 = dfi.core "command to a bank of another core";
  switch dfi.command
  case PRE:
    assert device_open[b].valid "PRE to a closed bank";
    device_open[b].valid := false;
    undefine device_open[b].row;
  case ACT:
    assert !device_open[b].valid "ACT to an open bank";
    device_open[b].valid := true;
    device_open[b].row := dfi.row;
  case RD:
    assert device_open[b].valid & device_open[b].row = dfi.row "READ to a row that is not open";
    assert !returned[dfi.core].valid "read data with no read waiting";
    returned[dfi.core].valid := true;
    returned[dfi.core].value := memory[b][dfi.row];
  case WR:
    assert device_open[b].valid & device_open[b].row = dfi.row "WRITE to a row that is not open";
    memory[b][dfi.row] := dfi.value;
  end;
  undefine dfi;
  dfi.valid := false;
end;

ruleset c: core_t do
rule "R handshake"
  returned[c].valid
==>
begin
  assert read[c].busy "R with no read in flight";
  assert returned[c].value = read[c].expected "read returned data out of order";
  returned[c].valid := false;
  undefine returned[c].value;
  undefine read[c];
  read[c].busy := false;
end;
end;

ruleset c: core_t do
rule "B handshake"
  write[c].response_due
==>
begin
  assert write[c].ordered & !write[c].entering "B before the write entered its queue";
  write[c].response_due := false;
  write[c].answered := true;
  if write[c].issued then clear_write(c); end;
end;
end;

startstate
begin
  for c: core_t do
    undefine read[c];
    read[c].busy := false;
    clear_write(c);
    clear_stage(ar_now[c]);
    aw_now[c] := false;
    w_now[c] := false;
    clear_stage(decode[c]);
    clear_stage(enter[c]);
    undefine queue[c];
    queued[c] := 0;
    open_row[c].valid := false;
    undefine open_row[c].row;
    returned[c].valid := false;
    undefine returned[c].value;
    for a: address_t do reference[c][a] := 0; end;
  end;
  undefine dfi;
  dfi.valid := false;
  for b: bank_t do
    device_open[b].valid := false;
    undefine device_open[b].row;
    for a: address_t do memory[b][a] := 0; end;
  end;
end;

liveness "every request can complete"
  forall c: core_t do quiet(c) end;
