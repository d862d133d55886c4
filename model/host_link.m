-- SIZES
-- A sequence number counts 2 x window values, the least at which the receiver
-- can tell a repeated frame from a gap. The return window is one frame to keep
-- the run under five minutes; its replay logic is the same as the forward one.
const
  FRAMES: 7;                 -- forward frames committed in one run
  WINDOW: 3;                 -- frames held by our replay buffer
  SEQ_MOD: 6;
  HOST_WINDOW: 1;            -- frames held by the host replay buffer
  HOST_SEQ_MOD: 2;
  CONTROLS: 2;               -- host control frames in one run
  CREDIT_MAX: 2;             -- credit updates in one run
  LANE_WORDS: 2;             -- words in flight on one direction

  -- Rule switches, true in the design. Each false setting is a known fault
  -- kept to show that the checks catch it.
  RETURN_REPLAY: true;       -- credits travel as sequenced return frames
  RESEND_FROM_OLDEST: true;  -- after training, resend from the oldest unacknowledged frame

type
  FrameCount: 0 .. FRAMES;
  Seq: 0 .. SEQ_MOD - 1;
  HostFrameCount: 0 .. CONTROLS + CREDIT_MAX;
  HostFrame: 0 .. CONTROLS + CREDIT_MAX - 1;
  HostSeq: 0 .. HOST_SEQ_MOD - 1;
  Credit: 0 .. CREDIT_MAX;
  ControlCount: 0 .. CONTROLS;
  WordCount: 0 .. LANE_WORDS;
  WordIndex: 0 .. LANE_WORDS - 1;

  WordKind: enum { FRAME, LINK_ACK, GARBAGE, MARK, RAW_CREDIT };
  LinkState: enum { UP, TRAIN };
  Payload: enum { CREDIT, CONTROL };

  ForwardWord: record
    kind: WordKind;
    seq: Seq;
    frame: FrameCount;       -- ghost: committed frame number
    host_ack: HostSeq;       -- next return frame we expect
  end;

  ReturnWord: record
    kind: WordKind;
    seq: HostSeq;
    frame_ack: Seq;          -- next forward frame the host expects
    payload: Payload;
    credit: Credit;
    control: ControlCount;   -- ghost: control frame number
  end;

  HostEntry: record
    payload: Payload;
    credit: Credit;
    control: ControlCount;
  end;

  -- Training state of one end. A mark is the training pattern: it is sent once
  -- an episode and is not lost, because the pattern repeats until the far end
  -- locks. Words in flight ahead of it still arrive.
  Training: record
    state: LinkState;
    mark_due: boolean;       -- our pattern not yet on the lanes
    mark_seen: boolean;      -- far end pattern received
  end;

var
  -- FORWARD LANES, our end sends
  forward: array [WordIndex] of ForwardWord;
  forward_count: WordCount;
  committed: FrameCount;     -- frames written to the replay buffer
  replay_base: FrameCount;   -- oldest unacknowledged
  replay_next: FrameCount;   -- next to send
  replay_high: FrameCount;   -- one past the newest frame sent
  our_link: Training;
  return_expect: HostFrameCount;
  return_ack_due: boolean;
  engine_credit: Credit;
  controls_taken: ControlCount;

  -- RETURN LANES, host end sends
  backward: array [WordIndex] of ReturnWord;
  backward_count: WordCount;
  host_made: HostFrameCount;
  host_base: HostFrameCount;
  host_next: HostFrameCount;
  host_high: HostFrameCount;
  host_replay: array [HostFrame] of HostEntry;
  host_link: Training;
  frame_expect: FrameCount;  -- also the host consumer position
  frame_ack_due: boolean;
  host_credit: Credit;
  credit_dirty: boolean;
  controls_made: ControlCount;

-- LANE QUEUES
procedure push_forward(word: ForwardWord);
begin
  assert forward_count < LANE_WORDS "forward lanes overrun";
  forward[forward_count] := word;
  forward_count := forward_count + 1;
end;

procedure drop_forward(position: WordIndex);
begin
  for i: WordIndex do
    if i >= position & i + 1 < forward_count then
      forward[i] := forward[i + 1];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

procedure push_backward(word: ReturnWord);
begin
  assert backward_count < LANE_WORDS "return lanes overrun";
  backward[backward_count] := word;
  backward_count := backward_count + 1;
end;

procedure drop_backward(position: WordIndex);
begin
  for i: WordIndex do
    if i >= position & i + 1 < backward_count then
      backward[i] := backward[i + 1];
    end;
  end;
  backward_count := backward_count - 1;
  undefine backward[backward_count];
end;

-- Room for a frame or acknowledgment keeps one word free for the training
-- pattern, so a retrain never waits for the lanes to drain.
function forward_room(): boolean;
begin
  return forward_count + 1 < LANE_WORDS;
end;

function backward_room(): boolean;
begin
  return backward_count + 1 < LANE_WORDS;
end;

-- TRAINING
procedure start_training(var link: Training);
begin
  if link.state = UP then
    link.state := TRAIN;
    link.mark_due := true;
    link.mark_seen := false;
  end;
end;

procedure our_resume();
begin
  our_link.state := UP;
  our_link.mark_seen := false;
  if RESEND_FROM_OLDEST then
    replay_next := replay_base;
  end;
  return_ack_due := true;
end;

procedure host_resume();
begin
  host_link.state := UP;
  host_link.mark_seen := false;
  host_next := host_base;
  frame_ack_due := true;
end;

-- ACKNOWLEDGMENTS
-- An acknowledgment names the next frame the far end expects. It can only lie
-- between our oldest unacknowledged frame and one past the newest sent.
procedure our_take_ack(ack: Seq);
var advance: 0 .. SEQ_MOD - 1;
begin
  advance := (ack + SEQ_MOD - replay_base % SEQ_MOD) % SEQ_MOD;
  if advance > replay_high - replay_base then
    error "forward acknowledgment outside the frames sent";
  end;
  replay_base := replay_base + advance;
  assert replay_base <= frame_expect "frame released before the host accepted it";
  if replay_next < replay_base then
    replay_next := replay_base;
  end;
end;

procedure host_take_ack(ack: HostSeq);
var advance: 0 .. HOST_SEQ_MOD - 1;
begin
  advance := (ack + HOST_SEQ_MOD - host_base % HOST_SEQ_MOD) % HOST_SEQ_MOD;
  if advance > host_high - host_base then
    error "return acknowledgment outside the frames sent";
  end;
  for i: HostFrame do
    if i >= host_base & i < host_base + advance then
      undefine host_replay[i];
    end;
  end;
  host_base := host_base + advance;
  assert host_base <= return_expect "return frame released before we accepted it";
  if host_next < host_base then
    host_next := host_base;
  end;
end;

-- RETURN FRAME ACCEPTANCE
procedure our_take_frame(word: ReturnWord);
var distance: 0 .. HOST_SEQ_MOD - 1;
begin
  our_take_ack(word.frame_ack);
  distance := (word.seq + HOST_SEQ_MOD - return_expect % HOST_SEQ_MOD) % HOST_SEQ_MOD;
  if distance = 0 then
    if word.payload = CREDIT then
      engine_credit := word.credit;
    else
      assert word.control = controls_taken "host control frame out of order or repeated";
      controls_taken := controls_taken + 1;
    end;
    return_expect := return_expect + 1;
    return_ack_due := true;
  elsif distance >= HOST_SEQ_MOD - HOST_WINDOW then
    return_ack_due := true;
  elsif distance < HOST_WINDOW then
    start_training(our_link);
  else
    error "return sequence number outside the window";
  end;
end;

procedure host_take_frame(word: ForwardWord);
var distance: 0 .. SEQ_MOD - 1;
begin
  host_take_ack(word.host_ack);
  distance := (word.seq + SEQ_MOD - frame_expect % SEQ_MOD) % SEQ_MOD;
  if distance = 0 then
    assert word.frame = frame_expect "frame delivered out of order or twice";
    frame_expect := frame_expect + 1;
    frame_ack_due := true;
  elsif distance >= SEQ_MOD - WINDOW then
    frame_ack_due := true;
  elsif distance < WINDOW then
    start_training(host_link);
  else
    error "forward sequence number outside the window";
  end;
end;

-- A replay timer expires only after a long time without words. A word still
-- in flight either arrives or is lost first, so the model lets a timer expire
-- only with both lanes empty.
function lanes_idle(): boolean;
begin
  return forward_count = 0 & backward_count = 0;
end;

function quiescent(): boolean;
begin
  return our_link.state = UP & host_link.state = UP
       & !our_link.mark_due & !host_link.mark_due
       & forward_count = 0 & backward_count = 0
       & replay_base = committed & replay_high = committed
       & host_base = host_made & host_high = host_made
       & !return_ack_due & !frame_ack_due & !credit_dirty;
end;

function run_complete(): boolean;
begin
  return quiescent() & frame_expect = FRAMES & controls_taken = CONTROLS
       & host_credit = CREDIT_MAX & engine_credit = host_credit;
end;

startstate "link up, zero window"
begin
  undefine forward;
  forward_count := 0;
  committed := 0;
  replay_base := 0;
  replay_next := 0;
  replay_high := 0;
  our_link.state := UP;
  our_link.mark_due := false;
  our_link.mark_seen := false;
  return_expect := 0;
  return_ack_due := false;
  engine_credit := 0;
  controls_taken := 0;

  undefine backward;
  backward_count := 0;
  host_made := 0;
  host_base := 0;
  host_next := 0;
  host_high := 0;
  undefine host_replay;
  host_link.state := UP;
  host_link.mark_due := false;
  host_link.mark_seen := false;
  frame_expect := 0;
  frame_ack_due := false;
  host_credit := 0;
  credit_dirty := false;
  controls_made := 0;
end;

-- OUR END, SENDING
rule "commit frame to replay buffer"
  committed < FRAMES & committed - replay_base < WINDOW
==>
begin
  committed := committed + 1;
end;

rule "send frame"
  our_link.state = UP & replay_next < committed & forward_room()
==>
var word: ForwardWord;
begin
  word.kind := FRAME;
  word.seq := replay_next % SEQ_MOD;
  word.frame := replay_next;
  word.host_ack := return_expect % HOST_SEQ_MOD;
  push_forward(word);
  replay_next := replay_next + 1;
  if replay_high < replay_next then
    replay_high := replay_next;
  end;
  return_ack_due := false;
end;

rule "send link acknowledgment"
  our_link.state = UP & return_ack_due & forward_room()
==>
var word: ForwardWord;
begin
  undefine word;
  word.kind := LINK_ACK;
  word.host_ack := return_expect % HOST_SEQ_MOD;
  push_forward(word);
  return_ack_due := false;
end;

rule "send training pattern"
  our_link.mark_due & forward_count < LANE_WORDS
==>
var word: ForwardWord;
begin
  undefine word;
  word.kind := MARK;
  push_forward(word);
  our_link.mark_due := false;
  if our_link.mark_seen then
    our_resume();
  end;
end;

rule "replay timeout"
  our_link.state = UP & replay_high > replay_base & lanes_idle()
==>
begin
  start_training(our_link);
end;

-- OUR END, RECEIVING
rule "receive return word"
  backward_count > 0
==>
var word: ReturnWord;
begin
  word := backward[0];
  drop_backward(0);
  if our_link.state = UP then
    switch word.kind
    case FRAME:
      our_take_frame(word);
    case LINK_ACK:
      our_take_ack(word.frame_ack);
    case GARBAGE:
      start_training(our_link);
    case MARK:
      start_training(our_link);
      our_link.mark_seen := true;
    case RAW_CREDIT:
      if RETURN_REPLAY then
        error "unsequenced credit on the return lanes";
      end;
      engine_credit := word.credit;
    end;
  else
    -- Lanes are unlocked while training, so only the pattern is recognised.
    if word.kind = MARK then
      if our_link.mark_seen then
        error "second training pattern in one episode";
      end;
      our_link.mark_seen := true;
      if !our_link.mark_due then
        our_resume();
      end;
    end;
  end;
end;

-- HOST END, SENDING
rule "host frees buffer"
  host_credit < CREDIT_MAX
==>
begin
  host_credit := host_credit + 1;
  credit_dirty := true;
end;

rule "host queues credit frame"
  RETURN_REPLAY & credit_dirty & host_made - host_base < HOST_WINDOW
==>
begin
  host_replay[host_made].payload := CREDIT;
  host_replay[host_made].credit := host_credit;
  undefine host_replay[host_made].control;
  host_made := host_made + 1;
  credit_dirty := false;
end;

rule "host queues control frame"
  controls_made < CONTROLS & host_made - host_base < HOST_WINDOW
  & host_made < CONTROLS + CREDIT_MAX
==>
begin
  host_replay[host_made].payload := CONTROL;
  undefine host_replay[host_made].credit;
  host_replay[host_made].control := controls_made;
  host_made := host_made + 1;
  controls_made := controls_made + 1;
end;

rule "host sends return frame"
  host_link.state = UP & host_next < host_made & backward_room()
==>
var word: ReturnWord;
begin
  undefine word;
  word.kind := FRAME;
  word.seq := host_next % HOST_SEQ_MOD;
  word.frame_ack := frame_expect % SEQ_MOD;
  word.payload := host_replay[host_next].payload;
  if word.payload = CREDIT then
    word.credit := host_replay[host_next].credit;
  else
    word.control := host_replay[host_next].control;
  end;
  push_backward(word);
  host_next := host_next + 1;
  if host_high < host_next then
    host_high := host_next;
  end;
  frame_ack_due := false;
end;

rule "host sends unsequenced credit"
  !RETURN_REPLAY & host_link.state = UP & credit_dirty & backward_room()
==>
var word: ReturnWord;
begin
  undefine word;
  word.kind := RAW_CREDIT;
  word.credit := host_credit;
  push_backward(word);
  credit_dirty := false;
end;

rule "host sends link acknowledgment"
  host_link.state = UP & frame_ack_due & backward_room()
==>
var word: ReturnWord;
begin
  undefine word;
  word.kind := LINK_ACK;
  word.frame_ack := frame_expect % SEQ_MOD;
  push_backward(word);
  frame_ack_due := false;
end;

rule "host sends training pattern"
  host_link.mark_due & backward_count < LANE_WORDS
==>
var word: ReturnWord;
begin
  undefine word;
  word.kind := MARK;
  push_backward(word);
  host_link.mark_due := false;
  if host_link.mark_seen then
    host_resume();
  end;
end;

rule "host replay timeout"
  host_link.state = UP & host_high > host_base & lanes_idle()
==>
begin
  start_training(host_link);
end;

-- HOST END, RECEIVING
rule "host receives forward word"
  forward_count > 0
==>
var word: ForwardWord;
begin
  word := forward[0];
  drop_forward(0);
  if host_link.state = UP then
    switch word.kind
    case FRAME:
      host_take_frame(word);
    case LINK_ACK:
      host_take_ack(word.host_ack);
    case GARBAGE:
      start_training(host_link);
    case MARK:
      start_training(host_link);
      host_link.mark_seen := true;
    else
      error "unexpected word on the forward lanes";
    end;
  else
    if word.kind = MARK then
      if host_link.mark_seen then
        error "second training pattern in one episode";
      end;
      host_link.mark_seen := true;
      if !host_link.mark_due then
        host_resume();
      end;
    end;
  end;
end;

-- CHANNEL FAULTS
ruleset position: WordIndex do
  rule "forward word lost"
    position < forward_count & forward[position].kind != MARK
  ==>
  begin
    drop_forward(position);
  end;

  rule "forward CRC error"
    position < forward_count & forward[position].kind != MARK
    & forward[position].kind != GARBAGE
  ==>
  begin
    undefine forward[position];
    forward[position].kind := GARBAGE;
  end;

  rule "return word lost"
    position < backward_count & backward[position].kind != MARK
  ==>
  begin
    drop_backward(position);
  end;

  rule "return CRC error"
    position < backward_count & backward[position].kind != MARK
    & backward[position].kind != GARBAGE
  ==>
  begin
    undefine backward[position];
    backward[position].kind := GARBAGE;
  end;
end;

-- A lane loss empties the lanes of frames and the receiving end notices the
-- loss of lock at once.
rule "return lanes lost"
  our_link.state = UP
==>
var kept: array [WordIndex] of ReturnWord; count: WordCount;
begin
  undefine kept;
  count := 0;
  for i: WordIndex do
    if i < backward_count & backward[i].kind = MARK then
      kept[count] := backward[i];
      count := count + 1;
    end;
  end;
  backward := kept;
  backward_count := count;
  start_training(our_link);
end;

rule "forward lanes lost"
  host_link.state = UP
==>
var kept: array [WordIndex] of ForwardWord; count: WordCount;
begin
  undefine kept;
  count := 0;
  for i: WordIndex do
    if i < forward_count & forward[i].kind = MARK then
      kept[count] := forward[i];
      count := count + 1;
    end;
  end;
  forward := kept;
  forward_count := count;
  start_training(host_link);
end;

rule "run complete"
  run_complete()
==>
begin
end;

-- PROPERTIES
invariant "replay pointers ordered"
  replay_base <= replay_next & replay_next <= committed
  & replay_base <= replay_high & replay_high <= committed
  & committed - replay_base <= WINDOW;

invariant "host accepted only frames sent"
  replay_base <= frame_expect & frame_expect <= replay_high;

invariant "we accepted only return frames sent"
  host_base <= return_expect & return_expect <= host_high;

invariant "engine credit never ahead of the host"
  engine_credit <= host_credit;

invariant "credit equal after quiescence"
  quiescent() -> engine_credit = host_credit;

liveness "every frame delivered and the credit seen"
  run_complete();
