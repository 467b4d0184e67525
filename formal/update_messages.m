-- Update engine command messages

const
  BANKS: 2;
  ROWS: 3;
  BUCKETS: 2;
  RESETS: 2;

type
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Bucket: 0..BUCKETS-1;
  ResetCount: 0..RESETS;

  Command: enum { LOAD, COMMIT, FILL, STATUS, ENABLE };

  Transfer: record
    command: Command;
    bucket: Bucket;
    preferred: Bank;
    named: array [Bank] of boolean;
    row: array [Bank] of Row;
  end;

  Status: record
    busy: boolean;
    done: boolean;
    bank: Bank;
    filling: array [Bank] of boolean;
    enabled: boolean;
  end;

  MasterState: enum { MASTER_IDLE, MASTER_WAIT };
  CoreHalfState: enum { CORE_IDLE, CORE_ANSWERED };

  Phase: enum { COMMIT_IDLE, COMMIT_OFFER, COMMIT_ACTIONS, COMMIT_DRAIN };

  Location: record
    bank: Bank;
    row: Row;
  end;

  Commit: record
    phase: Phase;
    bucket: Bucket;
    preferred: Bank;
    named: array [Bank] of boolean;
    row: array [Bank] of Row;
    kept: Bank;
  end;

  PendingActions: record
    valid: boolean;
    bank: Bank;
    row: Row;
    bucket: Bucket;
  end;

  TableWrite: record
    valid: boolean;
    bucket: Bucket;
    bank: Bank;
    row: Row;
  end;

  ActionWrite: record
    valid: boolean;
    bank: Bank;
    row: Row;
    bucket: Bucket;
  end;

  BankFill: record
    active: boolean;
    row: Row;
  end;

  -- rule or action content of one row, by the bucket whose commit wrote it
  Content: record
    valid: boolean;
    bucket: Bucket;
  end;

  HolderKind: enum { FREE, HELD, FILLER };
  Holder: record
    kind: HolderKind;
    bucket: Bucket;
  end;

  Software: record
    active: boolean;
    recommit: boolean;
    bucket: Bucket;
    named: array [Bank] of boolean;
    row: array [Bank] of Row;
    disabled_seen: boolean;
    fill_reserved: array [Bank] of boolean;
    fill_row: array [Bank] of Row;
  end;

var
  -- AHB side
  hreset_port: boolean;
  hreset_due: boolean;
  hreset_internal: boolean;
  master: MasterState;
  master_transfer: Transfer;
  master_loaded: boolean;
  taken: boolean;
  request: boolean;
  registers: Transfer;
  registers_tag: boolean;
  answer_sync: boolean;

  -- core side of the handshake
  core_reset: boolean;
  core_half: CoreHalfState;
  core_ok: boolean;
  core_data: Status;
  core_tag: boolean;
  registers_executed: boolean;

  -- engine and its messages
  commit: Commit;
  done: boolean;
  done_bank: Bank;
  lookup_enable: boolean;
  pending: PendingActions;
  table_write: TableWrite;
  action_write: ActionWrite;
  fill: array [Bank] of BankFill;

  -- memories
  pointer: array [Bucket] of Location;
  rule_of: array [Bank] of array [Row] of Content;
  action_of: array [Bank] of array [Row] of Content;

  -- software and reset budget
  holder: array [Bank] of array [Row] of Holder;
  software: Software;
  resets_left: ResetCount;

-- Hold on every synchroniser stage, not only the last, because a short hresetn
-- pulse can end before the synchronised reset asserts.
function SlaveHold(): boolean;
begin
  return hreset_due | hreset_internal;
end;

function RowBufferBusy(): boolean;
begin
  return commit.phase = COMMIT_OFFER | fill[0].active | fill[1].active;
end;

function Referenced(bank: Bank; row: Row): boolean;
begin
  return exists b: Bucket do pointer[b].bank = bank & pointer[b].row = row endexists
       | (table_write.valid & table_write.bank = bank & table_write.row = row);
end;

-- Content of a free row is of no interest, so it is dropped from the state.
procedure Free(bank: Bank; row: Row);
begin
  holder[bank][row].kind := FREE;
  undefine holder[bank][row].bucket;
  undefine rule_of[bank][row];
  undefine action_of[bank][row];
end;

procedure Hold(bank: Bank; row: Row; bucket: Bucket);
begin
  holder[bank][row].kind := HELD;
  holder[bank][row].bucket := bucket;
end;

function FreeRowIn(bank: Bank): boolean;
begin
  return exists r: Row do holder[bank][r].kind = FREE endexists;
end;

function LowestFreeRow(bank: Bank): Row;
begin
  for r: Row do
    if holder[bank][r].kind = FREE then
      return r;
    endif;
  endfor;
  error "no free row";
end;

-- engine reset
procedure ResetEngine();
begin
  commit.phase := COMMIT_IDLE;
  undefine commit.bucket;
  undefine commit.preferred;
  undefine commit.named;
  undefine commit.row;
  undefine commit.kept;
  done := false;
  undefine done_bank;
  lookup_enable := false;
  pending.valid := false;
  undefine pending.bank;
  undefine pending.row;
  undefine pending.bucket;
  for i: Bank do
    fill[i].active := false;
    undefine fill[i].row;
  endfor;
  table_write.valid := false;
  undefine table_write.bucket;
  undefine table_write.bank;
  undefine table_write.row;
  action_write.valid := false;
  undefine action_write.bank;
  undefine action_write.row;
  undefine action_write.bucket;
end;

-- partition handlers
procedure BankLoad(bank: Bank);
begin
  assert !fill[bank].active "load while the row buffer fills";
  assert commit.phase != COMMIT_OFFER "load while the row buffer is offered";
end;

procedure BankFillStart(bank: Bank; row: Row);
begin
  assert !fill[bank].active "fill while filling";
  assert commit.phase != COMMIT_OFFER "fill while the row buffer is offered";
  fill[bank].active := true;
  fill[bank].row := row;
end;

procedure BankFillStop(bank: Bank);
begin
  fill[bank].active := false;
  undefine fill[bank].row;
end;

procedure BankOffer(bank: Bank; took: boolean);
begin
  assert !fill[bank].active "offer to a filling partition";
  if took then
    rule_of[bank][commit.row[bank]].valid := true;
    rule_of[bank][commit.row[bank]].bucket := commit.bucket;
    action_of[bank][commit.row[bank]].valid := false;
    undefine action_of[bank][commit.row[bank]].bucket;
  endif;
end;

-- command decode
procedure Execute(t: Transfer; var ok: boolean);
begin
  ok := true;
  undefine core_data;
  switch t.command
  case LOAD:
    if RowBufferBusy() then
      ok := false;
    else
      for i: Bank do
        BankLoad(i);
      endfor;
    endif;

  case COMMIT:
    if commit.phase != COMMIT_IDLE | RowBufferBusy() then
      ok := false;
    else
      commit.phase := COMMIT_OFFER;
      commit.bucket := t.bucket;
      commit.preferred := t.preferred;
      commit.named := t.named;
      commit.row := t.row;
      done := false;
      undefine done_bank;
    endif;

  case FILL:
    for i: Bank do
      if t.named[i] then
        if fill[i].active | commit.phase = COMMIT_OFFER then
          ok := false;
        else
          BankFillStart(i, t.row[i]);
        endif;
      endif;
    endfor;

  case STATUS:
    core_data.busy := commit.phase != COMMIT_IDLE;
    core_data.done := done;
    if done then
      core_data.bank := done_bank;
    endif;
    for i: Bank do
      core_data.filling[i] := fill[i].active;
    endfor;
    core_data.enabled := lookup_enable;

  case ENABLE:
    lookup_enable := true;
  endswitch;
end;

-- software bookkeeping on the answer
procedure SoftwareAnswer(t: Transfer; ok: boolean; data: Status);
begin
  switch t.command
  case COMMIT:
    if ok then
      software.recommit := false;
    else
      for i: Bank do
        if t.named[i] then
          Free(i, t.row[i]);
        endif;
      endfor;
      if !software.recommit then
        software.active := false;
        undefine software.bucket;
        undefine software.named;
        undefine software.row;
      endif;
    endif;

  case FILL:
    if !ok then
      for i: Bank do
        if t.named[i] then
          Free(i, t.row[i]);
          software.fill_reserved[i] := false;
          undefine software.fill_row[i];
        endif;
      endfor;
    endif;

  case STATUS:
    if ok then
      if !data.enabled then
        software.disabled_seen := true;
        if software.active then
          software.recommit := true;
        endif;
      endif;
      if software.active & !software.recommit & data.done & !data.busy then
        assert software.named[data.bank] "done names a bank that was not offered";
        for i: Bank do
          for r: Row do
            if holder[i][r].kind = HELD & holder[i][r].bucket = software.bucket
               & !(i = data.bank & r = software.row[data.bank]) then
              Free(i, r);
            endif;
          endfor;
        endfor;
        software.active := false;
        undefine software.bucket;
        undefine software.named;
        undefine software.row;
      endif;
      for i: Bank do
        if software.fill_reserved[i] & !data.filling[i] then
          Free(i, software.fill_row[i]);
          software.fill_reserved[i] := false;
          undefine software.fill_row[i];
        endif;
      endfor;
    endif;

  case ENABLE:
    if ok then
      software.disabled_seen := false;
    endif;

  else
  endswitch;
end;

-- software bookkeeping when hresetn ends a transfer
procedure SoftwareKilled(t: Transfer);
begin
  if t.command = COMMIT then
    software.recommit := true;
  endif;
end;

procedure Issue(t: Transfer);
begin
  master := MASTER_WAIT;
  master_transfer := t;
  master_loaded := false;
end;

startstate "pointer initialise"
begin
  hreset_port := false;
  hreset_due := false;
  hreset_internal := false;
  master := MASTER_IDLE;
  undefine master_transfer;
  master_loaded := false;
  taken := false;
  request := false;
  undefine registers;
  registers_tag := false;
  answer_sync := false;

  core_reset := false;
  core_half := CORE_IDLE;
  core_ok := false;
  undefine core_data;
  core_tag := false;
  registers_executed := false;

  ResetEngine();
  lookup_enable := true;

  -- bucket L starts in bank L[0], row L
  for i: Bank do
    for r: Row do
      Free(i, r);
    endfor;
  endfor;
  for b: Bucket do
    pointer[b].bank := b % BANKS;
    pointer[b].row := b;
    rule_of[b % BANKS][b].valid := true;
    rule_of[b % BANKS][b].bucket := b;
    action_of[b % BANKS][b].valid := true;
    action_of[b % BANKS][b].bucket := b;
    Hold(b % BANKS, b, b);
  endfor;

  software.active := false;
  software.recommit := false;
  undefine software.bucket;
  undefine software.named;
  undefine software.row;
  software.disabled_seen := false;
  for i: Bank do
    software.fill_reserved[i] := false;
  endfor;
  undefine software.fill_row;

  resets_left := RESETS;
end;

-- software issues transfers
ruleset command: Command do
  rule "software issues a simple transfer"
    master = MASTER_IDLE & !hreset_port
    & (command = LOAD | command = STATUS
       | (command = ENABLE & software.disabled_seen & !software.active))
  ==>
  var t: Transfer;
  begin
    undefine t;
    t.command := command;
    Issue(t);
  end;
endruleset;

-- Only bucket 0 is committed. Bucket 1 stays live in its first row.
ruleset preferred: Bank do
  rule "software issues a commit"
    master = MASTER_IDLE & !hreset_port
    & (!software.active | software.recommit)
    & (FreeRowIn(0) | FreeRowIn(1))
  ==>
  var t: Transfer;
  var b: Bucket;
  begin
    b := 0;
    undefine t;
    t.command := COMMIT;
    t.bucket := b;
    t.preferred := preferred;
    for i: Bank do
      t.named[i] := FreeRowIn(i);
      if t.named[i] then
        t.row[i] := LowestFreeRow(i);
        Hold(i, t.row[i], b);
      endif;
    endfor;
    if !t.named[preferred] then
      t.preferred := 1 - preferred;
    endif;
    software.active := true;
    software.bucket := b;
    software.named := t.named;
    software.row := t.row;
    Issue(t);
  end;
endruleset;

-- Only bank 0 is filled.
ruleset i: 0..0 do
  rule "software issues a fill"
    master = MASTER_IDLE & !hreset_port
    & !software.fill_reserved[i] & FreeRowIn(i)
  ==>
  var t: Transfer;
  begin
    undefine t;
    t.command := FILL;
    for j: Bank do
      t.named[j] := j = i;
    endfor;
    t.row[i] := LowestFreeRow(i);
    holder[i][t.row[i]].kind := FILLER;
    software.fill_reserved[i] := true;
    software.fill_row[i] := t.row[i];
    Issue(t);
  end;
endruleset;

-- AHB slave
rule "slave takes the data"
  master = MASTER_WAIT & !master_loaded & !taken & !request & !answer_sync & !SlaveHold()
==>
begin
  registers := master_transfer;
  registers_tag := !registers_tag;
  registers_executed := false;
  master_loaded := true;
  taken := true;
end;

-- The request rises some edges after the data was taken and looks only at the
-- synchronized reset, so it can rise after hresetn for data taken before it.
rule "slave raises the request"
  taken & !hreset_internal
==>
begin
  taken := false;
  request := true;
end;

rule "slave ends the transfer"
  master = MASTER_WAIT & request & answer_sync & !SlaveHold()
==>
begin
  assert master_loaded "answer given to a transfer that was never forwarded";
  assert core_tag = registers_tag "answer of another transfer";
  assert core_ok -> registers_executed "OKAY for a command that was not executed";
  SoftwareAnswer(master_transfer, core_ok, core_data);
  request := false;
  master := MASTER_IDLE;
  undefine master_transfer;
  master_loaded := false;
end;

-- synchronisers
rule "answer reaches the slave"
  answer_sync != (core_half = CORE_ANSWERED)
==>
begin
  answer_sync := core_half = CORE_ANSWERED;
end;

-- core half
rule "core half answers"
  core_half = CORE_IDLE & request
==>
var ok: boolean;
begin
  if core_reset then
    core_ok := false;
    undefine core_data;
  else
    assert !registers_executed "request executed twice";
    Execute(registers, ok);
    core_ok := ok;
    registers_executed := true;
  endif;
  core_tag := registers_tag;
  core_half := CORE_ANSWERED;
end;

rule "core half returns to idle"
  core_half = CORE_ANSWERED & !request
==>
begin
  core_half := CORE_IDLE;
  core_ok := false;
  undefine core_data;
  if !request then
    undefine registers;
  endif;
end;

-- One offer cycle. A named bank declines only when a lookup launches there,
-- and at most one bank of a pair is probed in a cycle.
ruleset took0: boolean; took1: boolean do
  rule "offer cycle"
    !core_reset & commit.phase = COMMIT_OFFER
    & (took0 -> commit.named[0]) & (took1 -> commit.named[1])
    & !(commit.named[0] & !took0 & commit.named[1] & !took1)
  ==>
  var kept: Bank;
  begin
    BankOffer(0, took0);
    BankOffer(1, took1);
    if took0 | took1 then
      kept := commit.preferred;
      if (kept = 0 & !took0) | (kept = 1 & !took1) then
        kept := 1 - kept;
      endif;
      commit.kept := kept;
      pending.valid := true;
      pending.bank := kept;
      pending.row := commit.row[kept];
      pending.bucket := commit.bucket;

      assert !table_write.valid & !action_write.valid "engine message port busy";
      table_write.valid := true;
      table_write.bucket := commit.bucket;
      table_write.bank := kept;
      table_write.row := commit.row[kept];
      action_write.valid := true;
      action_write.bank := kept;
      action_write.row := commit.row[kept];
      action_write.bucket := commit.bucket;
      commit.phase := COMMIT_ACTIONS;
    endif;
  end;
endruleset;

ruleset i: Bank do
  rule "bank writes a fill row"
    !core_reset & fill[i].active
  ==>
  begin
    assert !Referenced(i, fill[i].row) "fill overwrites a live row";
    undefine rule_of[i][fill[i].row];
    undefine action_of[i][fill[i].row];
    BankFillStop(i);
  end;
endruleset;

rule "indirection table takes the write"
  table_write.valid
==>
begin
  pointer[table_write.bucket].bank := table_write.bank;
  pointer[table_write.bucket].row := table_write.row;
  table_write.valid := false;
  undefine table_write.bucket;
  undefine table_write.bank;
  undefine table_write.row;
end;

-- The action SRAM takes the write in a cycle without an action read, and the
-- engine releases the pending actions in that cycle.
rule "action SRAM takes the write"
  !core_reset & action_write.valid
==>
begin
  assert commit.phase = COMMIT_ACTIONS "action write outside the action phase";
  action_of[action_write.bank][action_write.row].valid := true;
  action_of[action_write.bank][action_write.row].bucket := action_write.bucket;
  action_write.valid := false;
  undefine action_write.bank;
  undefine action_write.row;
  undefine action_write.bucket;
  pending.valid := false;
  undefine pending.bank;
  undefine pending.row;
  undefine pending.bucket;
  commit.phase := COMMIT_DRAIN;
end;

rule "engine reports done after the drain"
  !core_reset & commit.phase = COMMIT_DRAIN & !table_write.valid
==>
begin
  done := true;
  done_bank := commit.kept;
  commit.phase := COMMIT_IDLE;
  undefine commit.bucket;
  undefine commit.preferred;
  undefine commit.named;
  undefine commit.row;
  undefine commit.kept;
end;

-- resets
rule "hresetn asserted"
  !hreset_port & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  hreset_port := true;
  hreset_due := true;
  if master = MASTER_WAIT then
    SoftwareKilled(master_transfer);
    master := MASTER_IDLE;
    undefine master_transfer;
    master_loaded := false;
  endif;
end;

rule "hresetn released"
  hreset_port
==>
begin
  hreset_port := false;
end;

rule "slave reset synchroniser asserts"
  hreset_due
==>
begin
  hreset_due := false;
  hreset_internal := true;
  taken := false;
  request := false;
end;

-- The slave keeps its reset, and so the request low, for 6 hclk cycles after the
-- synchroniser releases. That is longer than the core half takes to see the
-- request fall and drop its answer, plus the answer synchroniser, which the
-- guard below stands for.
rule "slave reset synchroniser releases"
  hreset_internal & !hreset_port & !hreset_due
  & core_half = CORE_IDLE & !answer_sync
==>
begin
  hreset_internal := false;
end;

rule "rst_n asserted"
  !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;
  ResetEngine();
end;

rule "rst_n released"
  core_reset
==>
begin
  core_reset := false;
end;

-- ownership
invariant "live row held by its bucket"
  forall b: Bucket do
    holder[pointer[b].bank][pointer[b].row].kind = HELD
    & holder[pointer[b].bank][pointer[b].row].bucket = b
  endforall;

invariant "free row unreferenced"
  forall i: Bank do forall r: Row do
    holder[i][r].kind != HELD -> !Referenced(i, r)
    & !(commit.phase != COMMIT_IDLE & commit.named[i] & commit.row[i] = r)
    & !(holder[i][r].kind = FREE & fill[i].active & fill[i].row = r)
  endforall endforall;

-- data
invariant "enabled lookups find their own rule and action"
  lookup_enable ->
  forall b: Bucket do
    rule_of[pointer[b].bank][pointer[b].row].valid
    & rule_of[pointer[b].bank][pointer[b].row].bucket = b
    & ((action_of[pointer[b].bank][pointer[b].row].valid
        & action_of[pointer[b].bank][pointer[b].row].bucket = b)
       | (pending.valid & pending.bank = pointer[b].bank & pending.row = pointer[b].row
          & pending.bucket = b))
  endforall;

-- deadlock freedom once the reset budget is spent
liveness "every transfer, commit and fill ends and the handshake returns to idle"
  master = MASTER_IDLE
  & !request & core_half = CORE_IDLE & !answer_sync
  & commit.phase = COMMIT_IDLE
  & !fill[0].active & !fill[1].active;
