-- SIZES
-- Connections 0 and 1 belong to group A and share its detailed pipeline.
-- Connection 2 belongs to group B, whose mover shares the SDRAM queues with
-- group A. A unit stands for one segment's payload and a ring holds RING
-- units. A length of 0 leaves a connection out, so one source gives every
-- run of model.mk.
const
  CONNS: 3;
  MAX_LENGTH: 4;
  LENGTH_0: 2;
  LENGTH_1: 0;
  LENGTH_2: 4;
  REUSE: false;              -- connection 0 is removed and its index installed again
  LENGTH_REUSED: 2;          -- units of the second connection at index 0
  RING: 2;
  PORT_FRAMES: 2;            -- frames the port FIFOs of one group hold
  WRITE_SLOTS: 2;
  READ_SLOTS: 2;
  RECORD_SLOTS: 2;           -- mover to host link, per group
  DRAIN_SLOTS: 1;            -- SDRAM to host link

  -- The design asserts verdict_almost_full at 192 of 512 entries, which frames
  -- of one entry each cannot reach alone. Here every frame makes one entry, so
  -- the threshold is the FIFO depth of the reuse runs, to be reachable at all.
  VQ_ALMOST: 2;              -- verdict queue entries that hold off events
  TOTAL_UNITS: 8;

  -- Rule switches, true in the design. Each false setting is a known fault,
  -- kept to show that the checks catch it.
  FORWARDING: true;          -- the update stage takes an in-flight result of its connection
  NEWEST_FIRST: true;        -- of two in-flight results, the younger wins
  LAND_BEFORE_READ: true;    -- a write landing in a slot lands before that slot's RAM read
  DRAIN_WAITS: true;         -- a drain read waits for the writes ahead of it
  DELIVERED_OVER_DIRECT: true; -- a finished drain releases the direct records behind it
  REMOVE_WHEN_IDLE: true;    -- removal waits for the drains of its group and its ACK request
  RELEASE_PASSES_ALMOST_FULL: true; -- EV_RELEASE is served while the verdict queue is almost full

  -- Drain queueing. 2 is the design: the mover queues a drain behind the
  -- earlier ring writes of its group and stamps it with the global write
  -- count. 0 and 1 are the engine-queued drain stamped with the last ring
  -- write of the connection; 1 also lets a write pass a drain that waits for it.
  DRAIN_RULE: 2;

type
  Conn: 0 .. CONNS - 1;
  Group: 0 .. 1;
  Generation: 0 .. 1;
  Unit: 0 .. MAX_LENGTH - 1;
  UnitCount: 0 .. MAX_LENGTH;
  RingAddress: 0 .. RING - 1;
  Mask: 0 .. (1 << MAX_LENGTH) - 1;
  WriteCount: 0 .. TOTAL_UNITS;
  PortIndex: 0 .. PORT_FRAMES - 1;
  PortCount: 0 .. PORT_FRAMES;
  VerdictIndex: 0 .. PORT_FRAMES;
  VerdictCount: 0 .. PORT_FRAMES + 1;
  WriteIndex: 0 .. WRITE_SLOTS - 1;
  WriteFill: 0 .. WRITE_SLOTS;
  ReadIndex: 0 .. READ_SLOTS - 1;
  ReadFill: 0 .. READ_SLOTS;
  RecordIndex: 0 .. RECORD_SLOTS - 1;
  RecordFill: 0 .. RECORD_SLOTS;
  DrainIndex: 0 .. DRAIN_SLOTS - 1;
  DrainFill: 0 .. DRAIN_SLOTS;
  DrainCount: 0 .. 2;

  Action: enum { TO_HOST, TO_RING, DISCARD, REMOVED };
  Install: enum { ACTIVE, REMOVING, FREE };

  -- Receive state and interval list of one connection. Four interval entries
  -- never fill with RING = 2, so eviction is not modelled.
  Context: record
    next: UnitCount;         -- RCV.NXT
    held: Mask;              -- out-of-order units in the ring
    writes: WriteCount;      -- ring writes issued, engine-queued drains only
  end;

  Segment: record
    conn: Conn;
    unit: Unit;
    generation: Generation;  -- ghost, as are all generation fields
  end;

  Request: record
    valid: boolean;
    conn: Conn;
    unit: Unit;
    generation: Generation;
    data: Context;           -- RAM word read in the previous slot
  end;

  Result: record
    valid: boolean;
    conn: Conn;
    data: Context;
  end;

  Verdict: record
    conn: Conn;
    unit: Unit;
    generation: Generation;
    action: Action;
    drain_end: UnitCount;    -- defined on a hole fill only
    issued: WriteCount;      -- engine-queued drains only
  end;

  RingWrite: record
    conn: Conn;
    unit: Unit;
    generation: Generation;
    number: WriteCount;      -- writes enqueued up to and including this one
    issued: WriteCount;      -- engine-queued drains only
  end;

  DrainRead: record
    conn: Conn;
    first: Unit;
    last: Unit;              -- inclusive
    generation: Generation;
    stamp: WriteCount;       -- writes that must execute first
    order: WriteCount;       -- writes enqueued before this read
  end;

  RingEntry: record
    unit: Unit;
    generation: Generation;
  end;

  HostRecord: record
    conn: Conn;
    unit: Unit;
    generation: Generation;
    removed: boolean;        -- removal report, no payload
    drain_end: UnitCount;    -- defined on a filling record only
  end;

  DrainData: record
    conn: Conn;
    first: Unit;
    last: Unit;
    generation: Generation;
  end;

  -- Host link tracker entry of one connection, in use while drains are
  -- outstanding. Drained data is committed only after its filling record.
  Delivery: record
    delivered: UnitCount;    -- the delivered pointer
    outstanding: DrainCount; -- drains announced by a committed filling record, unfinished
    direct_end: UnitCount;   -- end of the data committed directly while a drain runs
    placed: Mask;            -- host buffer, ghost
  end;

var
  -- SENDERS AND PORT FIFOS
  sent: array [Conn] of Mask;
  port: array [Group] of array [PortIndex] of Segment;
  port_count: array [Group] of PortCount;
  frames_held: array [Group] of PortCount;

  -- ENGINE
  ram: array [Conn] of Context;
  golden: array [Conn] of Context;     -- ghost, every update applied in order
  read_stage: array [Group] of Request;
  younger: array [Group] of Result;    -- updated in the previous slot
  older: array [Group] of Result;      -- its write lands in this slot
  install: array [Conn] of Install;
  generation: array [Conn] of Generation;
  ack_pending: array [Conn] of boolean;
  ack_generation: array [Conn] of Generation;

  -- MOVERS
  verdicts: array [Group] of array [VerdictIndex] of Verdict;
  verdict_count: array [Group] of VerdictCount;
  release_pending: array [Group] of boolean;   -- EV_RELEASE sent, not yet taken
  release_conn: array [Group] of Conn;

  -- SDRAM
  writes: array [WriteIndex] of RingWrite;
  write_count: WriteFill;
  reads: array [ReadIndex] of DrainRead;
  read_count: ReadFill;
  enqueued: WriteCount;
  executed: WriteCount;
  executed_by_conn: array [Conn] of WriteCount;
  ring: array [Conn] of array [RingAddress] of RingEntry;   -- undefined once drained

  -- HOST LINK AND HOST
  records: array [Group] of array [RecordIndex] of HostRecord;
  record_count: array [Group] of RecordFill;
  drained: array [DrainIndex] of DrainData;
  drained_count: DrainFill;
  delivery: array [Conn] of Delivery;
  host_generation: array [Conn] of Generation;

-- CONSTANT TABLES
function group_of(c: Conn): Group;
begin
  if c < 2 then return 0; else return 1; end;
end;

function length_of(c: Conn; g: Generation): UnitCount;
begin
  if g = 1 then return LENGTH_REUSED; end;
  switch c
  case 0: return LENGTH_0;
  case 1: return LENGTH_1;
  else return LENGTH_2;
  end;
end;

function holds(m: Mask; u: Unit): boolean;
begin
  return (m >> u) % 2 = 1;
end;

function with_unit(m: Mask; u: Unit): Mask;
begin
  assert !holds(m, u) "unit already in the set";
  return m + (1 << u);
end;

function without_unit(m: Mask; u: Unit): Mask;
begin
  assert holds(m, u) "unit not in the set";
  return m - (1 << u);
end;

function overlaps(read: DrainRead; c: Conn; u: Unit): boolean;
begin
  if read.conn != c then
    return false;
  end;
  for v: Unit do
    if v >= read.first & v <= read.last & v % RING = u % RING then
      return true;
    end;
  end;
  return false;
end;

-- A write may not pass a read of its ring addresses enqueued before it.
function blocks(read: DrainRead; write: RingWrite): boolean;
begin
  if read.order >= write.number | !overlaps(read, write.conn, write.unit) then
    return false;
  end;
  return DRAIN_RULE != 1 | write.issued > read.stamp;
end;

procedure push_read(c: Conn; first: Unit; last: Unit; g: Generation; stamp: WriteCount);
begin
  assert read_count < READ_SLOTS "read queue overrun";
  reads[read_count].conn := c;
  reads[read_count].first := first;
  reads[read_count].last := last;
  reads[read_count].generation := g;
  reads[read_count].stamp := stamp;
  reads[read_count].order := enqueued;
  read_count := read_count + 1;
end;

procedure push_verdict(g: Group; verdict: Verdict);
begin
  assert verdict_count[g] <= PORT_FRAMES "verdict queue overrun";
  verdicts[g][verdict_count[g]] := verdict;
  verdict_count[g] := verdict_count[g] + 1;
end;

function almost_full(g: Group): boolean;
begin
  return verdict_count[g] >= VQ_ALMOST;
end;

function in_pipeline(c: Conn): boolean;
var g: Group;
begin
  g := group_of(c);
  return (read_stage[g].valid & read_stage[g].conn = c)
       | (younger[g].valid & younger[g].conn = c)
       | (older[g].valid & older[g].conn = c);
end;

-- A removal is reported once every drain queued by the mover of the group has
-- been committed and no ACK request of the index waits in the scheduler.
function removal_ready(g: Group; c: Conn): boolean;
begin
  return !ack_pending[c]
       & !exists i: ReadIndex do i < read_count & group_of(reads[i].conn) = g end
       & !exists i: DrainIndex do i < drained_count & group_of(drained[i].conn) = g end;
end;

-- UPDATE STAGE
-- RFC 9293 acceptance reduced to single-unit segments without duplicates. A
-- unit at RCV.NXT goes to the host and takes the held units behind it into a
-- drain. A unit beyond the reach is dropped and the sender repeats it later.
procedure update(g: Group; request: Request; var result: Result);
var context: Context; verdict: Verdict; c: Conn; u: Unit; start: UnitCount;
begin
  c := request.conn;
  u := request.unit;
  context := request.data;
  if FORWARDING then
    if NEWEST_FIRST then
      if younger[g].valid & younger[g].conn = c then
        context := younger[g].data;
      elsif older[g].valid & older[g].conn = c then
        context := older[g].data;
      end;
    else
      if older[g].valid & older[g].conn = c then
        context := older[g].data;
      elsif younger[g].valid & younger[g].conn = c then
        context := younger[g].data;
      end;
    end;
  end;
  assert context = golden[c] "update stage used a stale context";

  undefine verdict;
  verdict.conn := c;
  verdict.unit := u;
  verdict.generation := request.generation;
  if u < context.next | holds(context.held, u) then
    error "duplicate segment";
  elsif u = context.next then
    verdict.action := TO_HOST;
    start := u + 1;
    context.next := u + 1;
    while context.next < length_of(c, request.generation)
          & holds(context.held, context.next) do
      context.held := without_unit(context.held, context.next);
      context.next := context.next + 1;
    end;
    if context.next > start then
      verdict.drain_end := context.next;
      if DRAIN_RULE < 2 then
        push_read(c, start, context.next - 1, request.generation, context.writes);
      end;
    end;
  elsif u >= context.next + RING then
    verdict.action := DISCARD;
  else
    verdict.action := TO_RING;
    context.held := with_unit(context.held, u);
    if DRAIN_RULE < 2 then
      context.writes := context.writes + 1;
      verdict.issued := context.writes;
    end;
  end;

  golden[c] := context;
  push_verdict(g, verdict);
  if REUSE & verdict.action != DISCARD then
    ack_pending[c] := true;
    ack_generation[c] := request.generation;
  end;

  result.valid := true;
  result.conn := c;
  result.data := context;
end;

-- DELIVERED POINTER
procedure consumer_check(c: Conn);
begin
  for v: Unit do
    if v < delivery[c].delivered then
      assert holds(delivery[c].placed, v) "host consumer reached a unit not committed";
    end;
  end;
end;

procedure move_delivered(c: Conn; target: UnitCount);
begin
  assert target >= delivery[c].delivered "delivered pointer moved back";
  delivery[c].delivered := target;
  consumer_check(c);
end;

procedure place(c: Conn; u: Unit; g: Generation);
begin
  assert g = host_generation[c] "payload of a removed connection reached the host";
  assert !holds(delivery[c].placed, u) "unit committed to the host twice";
  delivery[c].placed := with_unit(delivery[c].placed, u);
end;

-- A record of a connection without outstanding drains moves the pointer to its
-- end. With drains outstanding it only extends direct_end. The last drain to
-- finish moves the pointer over direct_end as well.
procedure commit_direct(c: Conn; u: Unit; fills: boolean);
begin
  if delivery[c].outstanding = 0 then
    move_delivered(c, u + 1);
  elsif DELIVERED_OVER_DIRECT then
    delivery[c].direct_end := u + 1;
  end;
  if fills then
    assert delivery[c].outstanding < 2 "more than two drains outstanding";
    delivery[c].outstanding := delivery[c].outstanding + 1;
  end;
end;

procedure commit_drain(c: Conn; last: Unit);
begin
  delivery[c].outstanding := delivery[c].outstanding - 1;
  if delivery[c].outstanding > 0 | isundefined(delivery[c].direct_end) then
    move_delivered(c, last + 1);
  elsif delivery[c].direct_end > last + 1 then
    move_delivered(c, delivery[c].direct_end);
  else
    move_delivered(c, last + 1);
  end;
  if delivery[c].outstanding = 0 then
    undefine delivery[c].direct_end;
  end;
end;

procedure clear_delivery(c: Conn);
begin
  undefine delivery[c];
  delivery[c].delivered := 0;
  delivery[c].outstanding := 0;
  delivery[c].placed := 0;
end;

procedure clear_context(c: Conn);
begin
  ram[c].next := 0;
  ram[c].held := 0;
  ram[c].writes := 0;
  golden[c] := ram[c];
  sent[c] := 0;
end;

function quiet(): boolean;
begin
  return forall g: Group do
           port_count[g] = 0 & frames_held[g] = 0 & verdict_count[g] = 0
           & !read_stage[g].valid & !younger[g].valid & !older[g].valid
           & record_count[g] = 0 & !release_pending[g]
         end
       & write_count = 0 & read_count = 0 & drained_count = 0
       & forall c: Conn do !ack_pending[c] end;
end;

function run_complete(): boolean;
begin
  return quiet()
       & forall c: Conn do
           install[c] = ACTIVE
           & (!REUSE | c != 0 | generation[c] = 1)
           & delivery[c].delivered = length_of(c, generation[c])
         end;
end;

startstate "connections installed"
begin
  for c: Conn do
    clear_context(c);
    install[c] := ACTIVE;
    generation[c] := 0;
    ack_pending[c] := false;
    undefine ack_generation[c];
    executed_by_conn[c] := 0;
    undefine ring[c];
    clear_delivery(c);
    host_generation[c] := 0;
  end;
  for g: Group do
    undefine port[g];
    port_count[g] := 0;
    frames_held[g] := 0;
    undefine read_stage[g];
    read_stage[g].valid := false;
    undefine younger[g];
    younger[g].valid := false;
    undefine older[g];
    older[g].valid := false;
    undefine verdicts[g];
    verdict_count[g] := 0;
    release_pending[g] := false;
    undefine release_conn[g];
    undefine records[g];
    record_count[g] := 0;
  end;
  undefine writes;
  write_count := 0;
  undefine reads;
  read_count := 0;
  enqueued := 0;
  executed := 0;
  undefine drained;
  drained_count := 0;
end;

-- SENDERS
-- A segment reaches the port FIFO in any order. A full FIFO refuses it at the
-- MAC, so it is never acknowledged.
ruleset c: Conn; u: Unit do
  rule "segment arrives"
    install[c] = ACTIVE & u < length_of(c, generation[c]) & !holds(sent[c], u)
    & frames_held[group_of(c)] < PORT_FRAMES
  ==>
  var g: Group;
  begin
    g := group_of(c);
    sent[c] := with_unit(sent[c], u);
    port[g][port_count[g]].conn := c;
    port[g][port_count[g]].unit := u;
    port[g][port_count[g]].generation := generation[c];
    port_count[g] := port_count[g] + 1;
    frames_held[g] := frames_held[g] + 1;
  end;
end;

-- ENGINE SLOT
-- One firing is one arbiter slot of a group. Inside it the update stage runs
-- first, then the older write lands, then the next request reads the RAM. A
-- request therefore reads before the writes of the two requests ahead of it
-- land, and takes their results from the write-back registers. An idle slot
-- stands for an event or the turn of another port.
ruleset g: Group; issue: boolean do
  rule "engine slot"
    (issue & port_count[g] > 0)
    | (!issue & (read_stage[g].valid | younger[g].valid | older[g].valid))
  ==>
  var result: Result; landing: Result;
  begin
    -- update
    undefine result;
    result.valid := false;
    if read_stage[g].valid then
      update(g, read_stage[g], result);
    end;
    undefine read_stage[g];
    read_stage[g].valid := false;

    -- land the older result and shift
    landing := older[g];
    older[g] := younger[g];
    younger[g] := result;
    if LAND_BEFORE_READ & landing.valid then
      ram[landing.conn] := landing.data;
    end;

    -- lookup and read
    if issue then
      assert install[port[g][0].conn] = ACTIVE
             & generation[port[g][0].conn] = port[g][0].generation
        "segment of a removed connection found in the lookup";
      read_stage[g].valid := true;
      read_stage[g].conn := port[g][0].conn;
      read_stage[g].unit := port[g][0].unit;
      read_stage[g].generation := port[g][0].generation;
      read_stage[g].data := ram[port[g][0].conn];
      for i: PortIndex do
        if i + 1 < port_count[g] then
          port[g][i] := port[g][i + 1];
        end;
      end;
      port_count[g] := port_count[g] - 1;
      undefine port[g][port_count[g]];
    end;
    if !LAND_BEFORE_READ & landing.valid then
      ram[landing.conn] := landing.data;
    end;
  end;
end;

-- CONNECTION REMOVAL AND REUSE
-- The host removes connection 0 once the engine has accepted all of it and
-- installs a new connection at the same index once it has seen the removal.
-- The events take idle slots of the arbiter, which holds them off while the
-- verdict queue of the group is almost full. An install refused while the
-- index is still removing is sent again, so it is modelled as a wait.
rule "host removes connection"
  REUSE & install[0] = ACTIVE & generation[0] = 0
  & golden[0].next = length_of(0, 0) & !in_pipeline(0)
  & !almost_full(group_of(0))
==>
var marker: Verdict;
begin
  if REMOVE_WHEN_IDLE then
    install[0] := REMOVING;
    undefine marker;
    marker.conn := 0;
    marker.generation := 0;
    marker.action := REMOVED;
    push_verdict(group_of(0), marker);
  else
    install[0] := FREE;
    host_generation[0] := 1;
    clear_delivery(0);
  end;
end;

rule "host installs connection"
  REUSE & install[0] = FREE & host_generation[0] = 1 & generation[0] = 0
  & !almost_full(group_of(0))
==>
begin
  install[0] := ACTIVE;
  generation[0] := 1;
  clear_context(0);
end;

-- The mover's release has a register of its own ahead of the host's events,
-- so a held install or remove never blocks it.
ruleset g: Group do
  rule "engine takes release"
    release_pending[g] & (RELEASE_PASSES_ALMOST_FULL | !almost_full(g))
  ==>
  begin
    install[release_conn[g]] := FREE;
    release_pending[g] := false;
    undefine release_conn[g];
  end;
end;

ruleset c: Conn do
  rule "ACK sent"
    ack_pending[c]
  ==>
  begin
    assert ack_generation[c] = generation[c] & install[c] != FREE
      "ACK of a removed connection sent after its index was freed";
    ack_pending[c] := false;
    undefine ack_generation[c];
  end;
end;

-- PAYLOAD MOVERS
-- A mover takes its verdicts in order and stalls while the queue it needs is
-- full. A payload leaves the port FIFO when its verdict is done. A removal
-- marker waits for the drains of its group and the ACK request of its index,
-- then goes to the host behind the last record of the old connection, and the
-- mover sends EV_RELEASE. It takes no further verdict until the engine has
-- taken the release, which frees the index.
ruleset g: Group do
  rule "mover takes verdict"
    verdict_count[g] > 0 & !release_pending[g]
    & (verdicts[g][0].action != TO_HOST | record_count[g] < RECORD_SLOTS)
    & (verdicts[g][0].action != TO_RING | write_count < WRITE_SLOTS)
    & (verdicts[g][0].action != TO_HOST | isundefined(verdicts[g][0].drain_end)
       | DRAIN_RULE < 2 | read_count < READ_SLOTS)
    & (verdicts[g][0].action != REMOVED
       | (record_count[g] < RECORD_SLOTS & removal_ready(g, verdicts[g][0].conn)))
  ==>
  var verdict: Verdict;
  begin
    verdict := verdicts[g][0];
    for i: VerdictIndex do
      if i + 1 < verdict_count[g] then
        verdicts[g][i] := verdicts[g][i + 1];
      end;
    end;
    verdict_count[g] := verdict_count[g] - 1;
    undefine verdicts[g][verdict_count[g]];
    if verdict.action != REMOVED then
      frames_held[g] := frames_held[g] - 1;
    end;

    switch verdict.action
    case TO_HOST:
      records[g][record_count[g]].conn := verdict.conn;
      records[g][record_count[g]].unit := verdict.unit;
      records[g][record_count[g]].generation := verdict.generation;
      records[g][record_count[g]].removed := false;
      if !isundefined(verdict.drain_end) then
        records[g][record_count[g]].drain_end := verdict.drain_end;
      end;
      record_count[g] := record_count[g] + 1;
      -- The drain is queued only now, behind every earlier ring write of its
      -- connection, and waits for all writes enqueued before it.
      if DRAIN_RULE = 2 & !isundefined(verdict.drain_end) then
        push_read(verdict.conn, verdict.unit + 1, verdict.drain_end - 1,
                  verdict.generation, enqueued);
      end;
    case TO_RING:
      enqueued := enqueued + 1;
      writes[write_count].conn := verdict.conn;
      writes[write_count].unit := verdict.unit;
      writes[write_count].generation := verdict.generation;
      writes[write_count].number := enqueued;
      if DRAIN_RULE < 2 then
        writes[write_count].issued := verdict.issued;
      end;
      write_count := write_count + 1;
    case DISCARD:
      sent[verdict.conn] := without_unit(sent[verdict.conn], verdict.unit);
    case REMOVED:
      records[g][record_count[g]].conn := verdict.conn;
      records[g][record_count[g]].generation := verdict.generation;
      records[g][record_count[g]].removed := true;
      record_count[g] := record_count[g] + 1;
      release_pending[g] := true;
      release_conn[g] := verdict.conn;
    end;
  end;
end;

-- SDRAM CONTROLLER
rule "SDRAM write"
  write_count > 0
  & !exists i: ReadIndex do i < read_count & blocks(reads[i], writes[0]) end
==>
var write: RingWrite; address: RingAddress;
begin
  write := writes[0];
  for i: WriteIndex do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];

  address := write.unit % RING;
  assert isundefined(ring[write.conn][address].unit) "ring bytes overwritten before their drain";
  ring[write.conn][address].unit := write.unit;
  ring[write.conn][address].generation := write.generation;
  executed := executed + 1;
  executed_by_conn[write.conn] := executed_by_conn[write.conn] + 1;
end;

rule "SDRAM drain read"
  read_count > 0 & drained_count < DRAIN_SLOTS
  & (!DRAIN_WAITS
     | (DRAIN_RULE = 2 & executed >= reads[0].stamp)
     | (DRAIN_RULE < 2 & executed_by_conn[reads[0].conn] >= reads[0].stamp))
==>
var read: DrainRead; address: RingAddress;
begin
  read := reads[0];
  for i: ReadIndex do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];

  for v: Unit do
    if v >= read.first & v <= read.last then
      address := v % RING;
      assert !isundefined(ring[read.conn][address].unit)
             & ring[read.conn][address].unit = v
             & ring[read.conn][address].generation = read.generation
        "drain returned stale ring bytes";
      undefine ring[read.conn][address];
    end;
  end;
  drained[drained_count].conn := read.conn;
  drained[drained_count].first := read.first;
  drained[drained_count].last := read.last;
  drained[drained_count].generation := read.generation;
  drained_count := drained_count + 1;
end;

-- HOST LINK
-- Committing to the replay buffer is where the host link moves the delivered
-- pointer. The link itself is the subject of the host link model.
ruleset g: Group do
  rule "host link commits record"
    record_count[g] > 0
  ==>
  var entry: HostRecord; c: Conn;
  begin
    entry := records[g][0];
    for i: RecordIndex do
      if i + 1 < record_count[g] then
        records[g][i] := records[g][i + 1];
      end;
    end;
    record_count[g] := record_count[g] - 1;
    undefine records[g][record_count[g]];
    c := entry.conn;

    if entry.removed then
      assert entry.generation = host_generation[c] "removal reported twice";
      assert delivery[c].delivered = length_of(c, entry.generation)
        "connection removed before all of it was delivered";
      host_generation[c] := 1;
      clear_delivery(c);
    else
      place(c, entry.unit, entry.generation);
      commit_direct(c, entry.unit, !isundefined(entry.drain_end));
    end;
  end;
end;

rule "host link commits drained data"
  drained_count > 0 & delivery[drained[0].conn].outstanding > 0
==>
var data: DrainData;
begin
  data := drained[0];
  for i: DrainIndex do
    if i + 1 < drained_count then
      drained[i] := drained[i + 1];
    end;
  end;
  drained_count := drained_count - 1;
  undefine drained[drained_count];

  for v: Unit do
    if v >= data.first & v <= data.last then
      place(data.conn, v, data.generation);
    end;
  end;
  commit_drain(data.conn, data.last);
end;

rule "run complete"
  run_complete()
==>
begin
end;

-- PROPERTIES
invariant "delivered pointer within RCV.NXT"
  forall c: Conn do
    host_generation[c] != generation[c] | delivery[c].delivered <= golden[c].next
  end;

invariant "frames held match the queues"
  forall g: Group do
    frames_held[g] = port_count[g] + (read_stage[g].valid ? 1 : 0)
                     + verdict_count[g]
                     - (exists i: VerdictIndex do
                          i < verdict_count[g] & verdicts[g][i].action = REMOVED
                        end ? 1 : 0)
  end;

liveness "every connection delivered in full"
  run_complete();
