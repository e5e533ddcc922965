import numpy as np

EPSILON_0 = 8.854e-3  # fF/um


# Capacitance per unit length of a long wire in a uniform dielectric, by a finite-difference
# solution of the cross-section. Boxes are (left, bottom, right, top) in um, the wire at 1 V and
# every other box grounded. The substrate (z = 0) is grounded, the sides and top are open.
def wire_capacitance(wire, grounded, permittivity, half_width, height, step):
    columns = int(round(2 * half_width / step)) + 1
    rows = int(round(height / step)) + 1
    x = -half_width + step * np.arange(columns)
    z = step * np.arange(rows)
    xx, zz = np.meshgrid(x, z)

    def inside(box):
        left, bottom, right, top = box
        return (xx >= left - 1e-9) & (xx <= right + 1e-9) & (zz >= bottom - 1e-9) & (zz <= top + 1e-9)

    driven = inside(wire)
    fixed = driven.copy()
    fixed[0, :] = True
    for box in grounded:
        fixed |= inside(box)
    free = ~fixed

    # neighbours inside the grid; an open edge is a mirror, so it counts no neighbour
    degree = np.zeros((rows, columns))
    degree[1:, :] += 1
    degree[:-1, :] += 1
    degree[:, 1:] += 1
    degree[:, :-1] += 1

    def neighbour_sum(values):
        total = np.zeros_like(values)
        total[1:, :] += values[:-1, :]
        total[:-1, :] += values[1:, :]
        total[:, 1:] += values[:, :-1]
        total[:, :-1] += values[:, 1:]
        return total

    def apply(values):
        return np.where(free, degree * values - neighbour_sum(values), 0.0)

    source = np.where(free, neighbour_sum(driven.astype(float)), 0.0)

    # conjugate gradients on the free nodes
    potential = np.zeros((rows, columns))
    residual = source - apply(potential)
    direction = residual.copy()
    norm = np.sum(residual * residual)
    target = 1e-20 * max(np.sum(source * source), 1e-30)
    for _ in range(20 * (rows + columns)):
        product = apply(direction)
        alpha = norm / np.sum(direction * product)
        potential += alpha * direction
        residual -= alpha * product
        new_norm = np.sum(residual * residual)
        if new_norm < target:
            break
        direction = residual + (new_norm / norm) * direction
        norm = new_norm
    else:
        raise RuntimeError("field solution did not converge")

    # charge on the wire: the flux through every edge that leaves it
    voltage = np.where(driven, 1.0, potential)
    flux = 0.0
    for axis, shift in ((0, 1), (0, -1), (1, 1), (1, -1)):
        neighbour = np.roll(voltage, shift, axis=axis)
        neighbour_driven = np.roll(driven, shift, axis=axis)
        valid = np.ones_like(driven)
        if axis == 0:
            valid[0 if shift == 1 else -1, :] = False
        else:
            valid[:, 0 if shift == 1 else -1] = False
        edges = driven & ~neighbour_driven & valid
        flux += np.sum(1.0 - neighbour[edges])
    return EPSILON_0 * permittivity * flux
