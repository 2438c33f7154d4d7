# Southport-CFR

Southport-CFR is the spatial crest-factor reducer of one 16-element tile of a direct-radiating
array transmit chip. It takes the beamformed stream at two complex 16-bit elements per cycle
(one 16-element vector every 8 cycles at 1.125 GHz), cancels the two largest peaks of each vector
in six identical passes with corrections that lie in the null space of the active beams, and
rounds the result to 14 bits for the DAC serializer. It is built in ASAP7 as six hardened
`cfr_pass` partitions (four operator SRAMs and one delay-line register file each) under `cfr_top`.

The design is in its first stage: the interface is specified in `doc/interface.rst`; RTL,
testbenches, constraints and layout follow.

## Status

| item | state |
|---|---|
| specification of ports, formats, arithmetic and registers | written |
| RTL, reference model, testbenches | open |
| constraints, synthesis, placement | open |
| routing, sign-off | open |

Nothing is signed off.
