# Column ranges of the four engine quarters of the die, shared by flow/floorplan.py and
# flow/engine/quarter.py. Each quarter holds exactly a quarter of the MULT18X18D columns, and a
# boundary lies halfway between the last multiplier column of one quarter and the first of the next.
ENGINES = 4


def engine_quarters(ctx):
    columns = set()
    width = height = 0
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        width = max(width, location.x)
        height = max(height, location.y)
        if ctx.getBelType(bel) == "MULT18X18D":
            columns.add(location.x)
    dsp_columns = sorted(columns)
    per_engine = len(dsp_columns) // ENGINES

    bounds = [0]
    for k in range(1, ENGINES):
        bounds.append((dsp_columns[k * per_engine - 1] + dsp_columns[k * per_engine]) // 2)
    bounds.append(width)

    quarters = [(bounds[k] if k == 0 else bounds[k] + 1, bounds[k + 1]) for k in range(ENGINES)]
    return quarters, width, height
