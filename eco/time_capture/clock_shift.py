import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"clock shift: {path}: line not understood: {line.strip()}")
            net, register, *values = fields
            rows[register] = (net, [float(value) for value in values])
    return rows


released = read(sys.argv[1])
eco = read(sys.argv[2])
if set(released) != set(eco):
    sys.exit("clock shift: the two reports hold different registers")
if not released:
    sys.exit("clock shift: no register on the edited leaves")

print(f"{'register':60} {'leaf net':32} {'SS shift':>9} {'FF shift':>9} {'setup':>8} {'hold':>8}")
worst = [0.0, 0.0, 1e9, 1e9]
for register in sorted(released):
    net, before = released[register]
    _, after = eco[register]
    shift_slow = after[0] - before[0]
    shift_fast = after[1] - before[1]
    print(f"{register:60} {net:32} {shift_slow:9.1f} {shift_fast:9.1f} {after[2]:8.1f} {after[3]:8.1f}")
    worst = [max(worst[0], abs(shift_slow)), max(worst[1], abs(shift_fast)), min(worst[2], after[2]), min(worst[3], after[3])]
print(f"{len(released)} released registers on the edited leaves: largest shift {worst[0]:.1f} ps at SS and "
      f"{worst[1]:.1f} ps at FF, worst slack of their paths {worst[2]:.1f} ps setup and {worst[3]:.1f} ps hold (ECO top)")
if worst[2] < 0 or worst[3] < 0:
    sys.exit("clock shift: a path of a register on an edited leaf fails")
