const
  CORES: 2;
  BANKS: 4;
  ROWS: 2;

  -- Core 0 uses both of its banks and its wait is counted. Core 1 uses only
  -- its first bank, because the model runs past five minutes when both
  -- cores use two banks.
  OBSERVED: 0;

  -- The timings are the smallest legal values that keep every constraint
  -- distinct (TIMING0 0x088A3322, TIMING1 0x04069522). tFAW is above four
  -- tRRD so that the window limits, which it never does at reset values.
  CCD: 4;
  T_RCD: 2;
  T_RP: 2;
  T_RPA: 3;
  T_RAS: 3;
  T_RC: 5;
  T_RRD: 2;
  T_WTR: 2;
  T_WR: 2;
  T_RTP: 2;
  T_RTW: 5;
  T_FAW: 9;
  T_RFC: 3;
  T_CL: 2;

  READ_TO_PRE: CCD + T_RTP - 2;
  WRITE_TO_PRE: T_CL - 1 + CCD + T_WR;
  WRITE_TO_READ: T_CL - 1 + CCD + T_WTR;

  -- tclsh model/dmc_model.tcl wait -cores 2 -timing0 0x088A3322 -timing1 0x04069522
  HEAD_WAIT_BOUND: 35;
  REFRESH_HOLD_BOUND: 13;
  STAGE_LIMIT: 15;

type
  core_t: 0..CORES-1;
  bank_t: 0..BANKS-1;
  select_t: 0..1;
  row_t: 0..ROWS-1;
  timer_t: 0..15;
  age_t: 0..T_FAW;
  wait_t: 0..HEAD_WAIT_BOUND;
  hold_t: 0..REFRESH_HOLD_BOUND;
  command_t: enum { NOP, PRE, ACT, RD, WR, PREA, REF };
  refresh_t: enum { REFRESH_IDLE, REFRESH_DRAIN, REFRESH_CLOSED, REFRESH_RECOVER };

  head_t: record
    valid: boolean;
    write: boolean;
    select: select_t;
    row: row_t;
    staged: boolean;
    wait: wait_t;
  end;

  open_row_t: record
    valid: boolean;
    row: row_t;
  end;

  grant_t: record
    command: command_t;
    core: core_t;
    maintenance: boolean;
    bank: bank_t;
  end;

var
  head: array [core_t] of head_t;
  open_row: array [core_t] of array [select_t] of open_row_t;
  older: array [core_t] of array [core_t] of boolean;
  turn: core_t;

  last_command: command_t;
  last_bank: bank_t;

  act_timer: array [bank_t] of timer_t;
  cas_timer: array [bank_t] of timer_t;
  pre_timer: array [bank_t] of timer_t;
  rrd_timer: timer_t;
  read_timer: timer_t;
  write_timer: timer_t;
  ref_timer: timer_t;
  command_timer: timer_t;
  act_age: array [1..4] of age_t;

  act_ready: array [bank_t] of boolean;
  cas_ready: array [bank_t] of boolean;
  pre_ready: array [bank_t] of boolean;
  rrd_ready: boolean;
  read_ready: boolean;
  write_ready: boolean;
  ref_ready: boolean;
  command_ready: boolean;
  faw_ready: boolean;

  refresh: refresh_t;
  refresh_hold: hold_t;

  device_open: array [bank_t] of boolean;
  device_row: array [bank_t] of row_t;

function bank_of(c: core_t; s: select_t): bank_t;
begin
  return 2 * c + s;
end;

function larger(a: timer_t; b: timer_t): timer_t;
begin
  if a > b then return a; else return b; end;
end;

function offer(c: core_t): command_t;
var s: select_t;
begin
  if !head[c].valid then return NOP; end;
  s := head[c].select;
  if !open_row[c][s].valid then return ACT; end;
  if open_row[c][s].row != head[c].row then return PRE; end;
  if head[c].write then return WR; else return RD; end;
end;

-- Conflict table, indexed by the command register. PREA closes every bank,
-- so it is masked after any ACT, READ or WRITE, not only after one to its bank.
function masked(command: command_t; bank: bank_t): boolean;
begin
  switch last_command
  case ACT:
    return command = ACT | command = PREA
           | ((command = RD | command = WR | command = PRE) & bank = last_bank);
  case PRE:
    return command = ACT & bank = last_bank;
  case RD, WR:
    return command = RD | command = WR | command = PREA
           | (command = PRE & bank = last_bank);
  case PREA:
    return command = ACT | command = REF;
  case REF:
    return true;
  else
    return false;
  end;
end;

function flags_met(command: command_t; bank: bank_t): boolean;
begin
  if !command_ready | masked(command, bank) then return false; end;
  switch command
  case ACT:
    return act_ready[bank] & rrd_ready & faw_ready;
  case PRE:
    return pre_ready[bank];
  case RD:
    return cas_ready[bank] & read_ready;
  case WR:
    return cas_ready[bank] & write_ready;
  case PREA:
    return forall b: bank_t do pre_ready[b] end;
  case REF:
    return ref_ready & (forall b: bank_t do !device_open[b] end);
  else
    return false;
  end;
end;

-- the device's own spacing, used only to check the grant
function timers_met(command: command_t; bank: bank_t): boolean;
begin
  if command_timer != 0 then return false; end;
  switch command
  case ACT:
    return act_timer[bank] = 0 & rrd_timer = 0 & act_age[4] = T_FAW;
  case PRE:
    return pre_timer[bank] = 0;
  case RD:
    return cas_timer[bank] = 0 & read_timer = 0;
  case WR:
    return cas_timer[bank] = 0 & write_timer = 0;
  case PREA:
    return forall b: bank_t do pre_timer[b] = 0 end;
  case REF:
    return ref_timer = 0;
  else
    return true;
  end;
end;

function column_candidate(c: core_t): boolean;
var command: command_t; bank: bank_t;
begin
  command := offer(c);
  if command != RD & command != WR then return false; end;
  bank := bank_of(c, head[c].select);
  return command_ready & cas_ready[bank] & !masked(command, bank)
         & (command = RD | head[c].staged);
end;

-- first core with a column command ready, counting from the round-robin pointer
function column_turn(c: core_t): boolean;
var k: core_t;
begin
  if !column_candidate(c) then return false; end;
  k := turn;
  while k != c do
    if column_candidate(k) then return false; end;
    k := (k + 1) % CORES;
  end;
  return true;
end;

function eligible(c: core_t): boolean;
var command: command_t; bank: bank_t;
begin
  command := offer(c);
  if command = NOP then return false; end;
  bank := bank_of(c, head[c].select);
  if refresh != REFRESH_IDLE & command != PRE then return false; end;
  if (command = RD | command = WR) & !column_turn(c) then return false; end;
  return flags_met(command, bank);
end;

function choose_grant(): grant_t;
var g: grant_t; oldest: boolean;
begin
  g.command := NOP;
  g.core := 0;
  g.maintenance := false;
  g.bank := 0;

  -- refresh first
  if refresh = REFRESH_DRAIN then
    if exists b: bank_t do device_open[b] end then
      if flags_met(PREA, 0) then
        g.command := PREA;
        g.maintenance := true;
        return g;
      end;
    elsif flags_met(REF, 0) then
      g.command := REF;
      g.maintenance := true;
      return g;
    end;
  elsif refresh = REFRESH_CLOSED & flags_met(REF, 0) then
    g.command := REF;
    g.maintenance := true;
    return g;
  end;

  -- oldest eligible head
  for c: core_t do
    if eligible(c) then
      oldest := true;
      for d: core_t do
        if d != c & eligible(d) & older[d][c] then oldest := false; end;
      end;
      if oldest then
        g.command := offer(c);
        g.core := c;
        g.bank := bank_of(c, head[c].select);
        return g;
      end;
    end;
  end;
  return g;
end;

procedure load(var timer: timer_t; spacing: timer_t);
begin
  timer := larger(timer, spacing - 1);
end;

procedure count_down(var timer: timer_t);
begin
  if timer > 0 then timer := timer - 1; end;
end;

procedure clear_head(c: core_t);
begin
  head[c].valid := false;
  undefine head[c].write;
  undefine head[c].select;
  undefine head[c].row;
  undefine head[c].staged;
  undefine head[c].wait;
  for d: core_t do
    older[c][d] := false;
    older[d][c] := false;
  end;
end;

procedure close_row(c: core_t; s: select_t);
begin
  open_row[c][s].valid := false;
  undefine open_row[c][s].row;
end;

-- One firing of "cycle" is one clock cycle. Inputs that a register takes at a
-- clock edge (a new head from the next register, staged write data, a refresh
-- falling due) are separate rules that fire between two cycles.
rule "cycle"
var
  g: grant_t;
  popped: array [core_t] of boolean;
  busy: boolean;
  ended: boolean;
begin
  g := choose_grant();

  -- device and bank ownership
  if g.command != NOP then
    assert timers_met(g.command, g.bank) "command granted before its timing was met";
  end;
  if !g.maintenance & g.command != NOP then
    assert g.bank / 2 = g.core "command to a bank of another core";
  end;
  switch g.command
  case ACT:
    assert !device_open[g.bank] "ACT to an open bank";
    device_open[g.bank] := true;
    device_row[g.bank] := head[g.core].row;
  case PRE:
    assert device_open[g.bank] "PRE to a closed bank";
    device_open[g.bank] := false;
    undefine device_row[g.bank];
  case RD, WR:
    assert device_open[g.bank] & device_row[g.bank] = head[g.core].row "column command to the wrong row";
  case PREA:
    for b: bank_t do
      device_open[b] := false;
      undefine device_row[b];
    end;
  case REF:
    assert forall b: bank_t do !device_open[b] end "REF with a bank open";
  else
  end;

  -- registered flags, each met next cycle if nothing is granted now
  for b: bank_t do
    act_ready[b] := act_timer[b] <= 1;
    cas_ready[b] := cas_timer[b] <= 1;
    pre_ready[b] := pre_timer[b] <= 1;
  end;
  rrd_ready := rrd_timer <= 1;
  read_ready := read_timer <= 1;
  write_ready := write_timer <= 1;
  ref_ready := ref_timer <= 1;
  command_ready := command_timer <= 1;
  faw_ready := act_age[4] + 1 >= T_FAW;

  -- timers
  for b: bank_t do
    count_down(act_timer[b]);
    count_down(cas_timer[b]);
    count_down(pre_timer[b]);
  end;
  count_down(rrd_timer);
  count_down(read_timer);
  count_down(write_timer);
  count_down(ref_timer);
  count_down(command_timer);
  for k := 1 to 4 do
    if act_age[k] < T_FAW then act_age[k] := act_age[k] + 1; end;
  end;

  switch g.command
  case ACT:
    load(cas_timer[g.bank], T_RCD);
    load(pre_timer[g.bank], T_RAS);
    load(act_timer[g.bank], T_RC);
    load(rrd_timer, T_RRD);
    act_age[4] := act_age[3];
    act_age[3] := act_age[2];
    act_age[2] := act_age[1];
    act_age[1] := 1;
  case PRE:
    load(act_timer[g.bank], T_RP);
  case RD:
    load(read_timer, CCD);
    load(write_timer, T_RTW);
    load(pre_timer[g.bank], READ_TO_PRE);
  case WR:
    load(write_timer, CCD);
    load(read_timer, WRITE_TO_READ);
    load(pre_timer[g.bank], WRITE_TO_PRE);
  case PREA:
    for b: bank_t do load(act_timer[b], T_RPA); end;
    load(ref_timer, T_RPA);
  case REF:
    for b: bank_t do load(act_timer[b], T_RFC); end;
    load(ref_timer, T_RFC);
    load(command_timer, T_RFC);
  else
  end;

  last_command := g.command;
  if g.command = NOP | g.maintenance then
    undefine last_bank;
  else
    last_bank := g.bank;
  end;

  -- open-row registers take the grant in the grant cycle
  for c: core_t do
    popped[c] := false;
  end;
  if g.command = PREA then
    for c: core_t do
      for s: select_t do close_row(c, s); end;
    end;
  elsif !g.maintenance then
    switch g.command
    case PRE:
      close_row(g.core, head[g.core].select);
    case ACT:
      open_row[g.core][head[g.core].select].valid := true;
      open_row[g.core][head[g.core].select].row := head[g.core].row;
    case RD, WR:
      turn := (g.core + 1) % CORES;
      popped[g.core] := true;
    else
    end;
  end;

  -- refresh state
  busy := refresh != REFRESH_IDLE;
  ended := false;
  switch refresh
  case REFRESH_DRAIN:
    if g.command = PREA then refresh := REFRESH_CLOSED; end;
    if g.command = REF then refresh := REFRESH_RECOVER; end;
  case REFRESH_CLOSED:
    if g.command = REF then refresh := REFRESH_RECOVER; end;
  case REFRESH_RECOVER:
    if command_timer = 0 then
      refresh := REFRESH_IDLE;
      ended := true;
    end;
  else
  end;
  if busy then
    assert refresh_hold < REFRESH_HOLD_BOUND "refresh held the command bus past its bound";
    refresh_hold := refresh_hold + 1;
  end;
  if ended then undefine refresh_hold; end;

  -- head wait, stopped during a refresh and restarted after it
  for c: core_t do
    if popped[c] then
      clear_head(c);
    elsif head[c].valid then
      if ended & c = OBSERVED then
        head[c].wait := 0;
      elsif !busy & c = OBSERVED then
        assert head[c].wait < HEAD_WAIT_BOUND "head waited past its bound";
        head[c].wait := head[c].wait + 1;
      end;
      if c = OBSERVED & head[c].write & !head[c].staged & head[c].wait >= STAGE_LIMIT then
        head[c].staged := true;
      end;
    end;
  end;
end;

ruleset c: core_t; write: boolean; select: select_t; row: row_t do
rule "new head"
  !head[c].valid & (c = OBSERVED | select = 0)
==>
begin
  head[c].valid := true;
  head[c].write := write;
  head[c].select := select;
  head[c].row := row;
  head[c].staged := false;
  if c = OBSERVED then head[c].wait := 0; end;
  for d: core_t do
    older[c][d] := false;
    if d != c & head[d].valid then older[d][c] := true; end;
  end;
end;
end;

ruleset c: core_t do
rule "write data staged"
  head[c].valid & head[c].write & !head[c].staged
==>
begin
  head[c].staged := true;
end;
end;

rule "refresh falls due"
  refresh = REFRESH_IDLE
==>
begin
  refresh := REFRESH_DRAIN;
  refresh_hold := 0;
end;

startstate
begin
  for c: core_t do
    clear_head(c);
    for s: select_t do close_row(c, s); end;
  end;
  turn := 0;
  last_command := NOP;
  undefine last_bank;
  for b: bank_t do
    act_timer[b] := 0;
    cas_timer[b] := 0;
    pre_timer[b] := 0;
    act_ready[b] := true;
    cas_ready[b] := true;
    pre_ready[b] := true;
    device_open[b] := false;
    undefine device_row[b];
  end;
  rrd_timer := 0;
  read_timer := 0;
  write_timer := 0;
  ref_timer := 0;
  command_timer := 0;
  for k := 1 to 4 do act_age[k] := T_FAW; end;
  rrd_ready := true;
  read_ready := true;
  write_ready := true;
  ref_ready := true;
  command_ready := true;
  faw_ready := true;
  refresh := REFRESH_IDLE;
  undefine refresh_hold;
end;

invariant "open-row registers follow the device"
  forall c: core_t do forall s: select_t do
    open_row[c][s].valid = device_open[bank_of(c, s)]
    & (open_row[c][s].valid -> open_row[c][s].row = device_row[bank_of(c, s)])
  end end;

invariant "registered flags agree with the timers outside the conflict table"
  forall b: bank_t do
    (act_ready[b] & !masked(ACT, b) -> act_timer[b] = 0)
    & (cas_ready[b] & !masked(RD, b) -> cas_timer[b] = 0)
    & (pre_ready[b] & !masked(PRE, b) -> pre_timer[b] = 0)
  end;
