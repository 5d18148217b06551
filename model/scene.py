import math
import random

import numpy as np


def binary32(values):
    return np.asarray(values, dtype=np.float32)


def terrain(rng, cells, size, height):
    """A height field of 2 * cells^2 triangles over [-size, size]^2 in x and z."""
    steps = np.linspace(-size, size, cells + 1)
    waves = [(rng.uniform(0.5, 3.0), rng.uniform(0.5, 3.0), rng.uniform(0, 2 * math.pi)) for _ in range(4)]
    heights = np.zeros((cells + 1, cells + 1))
    for row in range(cells + 1):
        for column in range(cells + 1):
            x = steps[column] / size
            z = steps[row] / size
            wave = height * sum(math.sin(a * x * math.pi + b * z * math.pi + phase)
                                for a, b, phase in waves) / len(waves)
            # coarse steps keep the scene the same under any floating-point library
            heights[row, column] = round(wave * 1024) / 1024
    triangles = []
    for row in range(cells):
        for column in range(cells):
            corners = [(steps[column + i], heights[row + j, column + i], steps[row + j])
                       for j, i in ((0, 0), (0, 1), (1, 0), (1, 1))]
            triangles.append((corners[0], corners[1], corners[2]))
            triangles.append((corners[1], corners[3], corners[2]))
    return triangles


def blob(rng, center, radius, count):
    """A cluster of small random triangles around a point."""
    triangles = []
    for _ in range(count):
        anchor = [center[axis] + rng.gauss(0, radius) for axis in range(3)]
        size = radius * rng.uniform(0.1, 0.4)
        triangle = tuple(tuple(anchor[axis] + rng.uniform(-size, size) for axis in range(3)) for _ in range(3))
        triangles.append(triangle)
    return triangles


def procedural(seed, cells=24, blobs=40, blob_triangles=60, size=64.0, height=6.0):
    """Terrain with clusters of small triangles on it, as a (triangles, 3, 3) binary32 array."""
    rng = random.Random(seed)
    triangles = terrain(rng, cells, size, height)
    for _ in range(blobs):
        x = rng.uniform(-0.9 * size, 0.9 * size)
        z = rng.uniform(-0.9 * size, 0.9 * size)
        radius = rng.uniform(1.0, 5.0)
        triangles += blob(rng, (x, height + radius, z), radius, blob_triangles)
    # coarse steps keep the scene the same under any floating-point library
    return binary32(np.round(np.asarray(triangles) * 4096) / 4096)


def row_of_triangles(count, spacing=1.0):
    """Small triangles along the x axis. Each covers the half y >= z of its box in the y-z
    plane, so that a ray along x with y < z passes every box and misses every triangle."""
    triangles = []
    for index in range(count):
        x = index * spacing
        triangles.append(((x, -0.5, -0.5), (x + 0.5 * spacing, 0.5, -0.5), (x, 0.5, 0.5)))
    return binary32(triangles)


def quads(positions, half_size=1.0):
    """Squares of two triangles each, facing the x axis, at the given x positions."""
    triangles = []
    for x in positions:
        corners = [(x, -half_size, -half_size), (x, half_size, -half_size),
                   (x, half_size, half_size), (x, -half_size, half_size)]
        triangles.append((corners[0], corners[1], corners[2]))
        triangles.append((corners[0], corners[2], corners[3]))
    return binary32(triangles)


def displaced(triangles, amplitude=4.0, wavelength=24.0, shift=(6.0, 0.0, -3.0)):
    """The same triangles moved by a smooth wave and a shift, for a refit of one topology."""
    moved = np.asarray(triangles, dtype=np.float64).copy()
    wave = amplitude * np.sin(moved[:, :, 0] / wavelength * 2 * math.pi)
    moved[:, :, 1] += np.round(wave * 1024) / 1024
    moved += np.asarray(shift)
    return binary32(moved)
