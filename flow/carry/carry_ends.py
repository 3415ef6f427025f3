# nextpnr pre-pack script: a chain whose last carry output is connected, even to a net that
# nothing reads, gets a feed-out slice of its own, so carry outputs that drive nothing are
# disconnected.
dropped = 0
for name, cell in list(ctx.cells):
    if cell.type != "CCU2C":
        continue
    net = cell.ports["COUT"].net
    if net is not None and len(net.users) == 0:
        ctx.disconnectPort(name, "COUT")
        dropped += 1
print("carry_ends: %d unread carry outputs disconnected" % dropped)
