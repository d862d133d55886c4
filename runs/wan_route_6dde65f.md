# WAN variant place and route attempts, netlists of 3675e5f and 6dde65f

No WAN run has finished routing. The WAN netlist packs to 88% of the LUT
positions, and both routers spend their time on overuse inside the two group
engines. The figures below are the state of each run when it was stopped.

## Runs

| Netlist | Seed | Placer | Router | Placement | Stopped at |
|---|---|---|---|---|---|
| 3675e5f | 1 | static, no timing weight | router1 | legal, HPWL 888,079 | 7,209 s of routing, 155,908 arcs left of 344,471 |
| 3675e5f | 2 | static, no timing weight | router1 | legal, HPWL 932,124 | 5,674 s, 181,470 arcs left |
| 3675e5f | 3 | static, no timing weight | router1 | legal, HPWL 872,974 | 4,357 s, 159,426 arcs left |
| 3675e5f | 3 | static, no timing weight | router2, 3 threads | legal, HPWL 872,974 | iteration 11, overuse rising |
| 6dde65f | 4 | static, timing-driven | router1 | legal, HPWL 897,335 | 5,102 s, 167,734 arcs left of about 347,000 |
| 6dde65f | 5 | static, timing-driven | router1 | strict legalisation did not end in 60 min | stopped |
| 6dde65f | 6 | static, timing-driven | router2, 3 threads | strict legalisation did not end in 60 min | stopped |
| 6dde65f | 7 | static, timing-driven | router2 with `--router2-alt-weights`, 3 threads | legal, HPWL 944,132 | iteration 23, 76,253 overused wires (91,675 at the first) |

The netlist of 6dde65f has 59,723 flip-flops, 50,077 LUT4, 1,266
TRELLIS_DPR16X4 and 123 DP16KD after synthesis, and nextpnr packs it to 73,817
TRELLIS_COMB (88%), 59,636 TRELLIS_FF (71%), 1,266 TRELLIS_RAMW and 137 DP16KD
(65%). The placer's own note reads "group COMB pre-spacer utilisation 88.26%
(target 70.00%)".

router1 slows as it goes. On 3675e5f seed 1 it had 198,029 arcs left after
987 s, 169,618 after 3,202 s, 157,590 after 6,196 s and 155,908 after
7,209 s, about 6,000 an hour at the end, so the rest would take far longer
than the runs could be given. router2 on 3675e5f seed 3 brought the overused
wires from 131,790 to 71,181 in four iterations, and then they rose at every
iteration to 108,659 at the eleventh:

    iter=4 wires=1566985 overused=71181 overuse=74677
    iter=11 wires=1690493 overused=108659 overuse=114099

With its alternate weights on 6dde65f seed 7, router2 held the overused wires
between 75,700 and 77,600 from the ninth iteration to the twenty-third, where
we stopped it:

    iter=9 wires=1557287 overused=77503 overuse=81534
    iter=23 wires=1573209 overused=76253 overuse=79158

On 6dde65f seed 4 with timing-driven placement, router1 ran much as it did on
3675e5f: 192,782 arcs left after 1,981 s and 167,734 after 5,102 s.

In its congestion-by-net map of iteration 11, the nets of the two group engines
hold 125,592 of the 239,386 overused wire counts (52%), the eight port units
47,619 and the two movers 9,036.

Post-placement estimates of 6dde65f seed 4, before routing: eng_clk 59.6,
host_clk 72.1, sdram_clk 71.8, tx_clk 137.5 and receive clocks 64.6 to 119.3
MHz. The storage variant's estimates run well below its routed figures, so these
say little about the route.

![placement, 6dde65f seed 4, before routing](wan_route_6dde65f_placement.png)

## What follows

The WAN engines' interval logic is the congestion to attack: their LUT count,
and how widely each interval list's logic reaches. The placer's density
settings were not tried.
