from dataclasses import dataclass, field

import numpy as np

from model import patterns

GRID = patterns.GRID


@dataclass(frozen=True)
class Parameters:
    rate_hz: float = 40e3
    ring_mean: float = 3.0
    radius_low: float = 7.5
    radius_high: float = 15.5
    photons_per_cell: float = 1.2
    radial_sigma: float = 0.25
    noise_mean: float = 3.0
    time_base: int = 0x4000
    time_sigma: float = 4.0


FROZEN = Parameters()


@dataclass
class TrueRing:
    x: float
    y: float
    radius: float
    photons: int
    hits: list = field(default_factory=list)


@dataclass
class GeneratedEvent:
    time_ns: float
    rings: list
    hits: list
    times: list
    noise: list


def make_ring(rng, parameters, x, y, radius, photons=None):
    if photons is None:
        photons = int(rng.poisson(parameters.photons_per_cell * radius))
    ring = TrueRing(float(x), float(y), float(radius), photons)
    angle = rng.uniform(0.0, 2 * np.pi, photons)
    distance = radius + rng.normal(0.0, parameters.radial_sigma, photons)
    hx = np.floor(x + distance * np.cos(angle) + 0.5).astype(int)
    hy = np.floor(y + distance * np.sin(angle) + 0.5).astype(int)
    for cx, cy in zip(hx.tolist(), hy.tolist()):
        if 0 <= cx < GRID and 0 <= cy < GRID:
            ring.hits.append((cx, cy))
    return ring


def assemble(rng, parameters, time_ns, rings, noise):
    """Merge ring and noise hits; one hit per cell, as a pixel fires once."""
    seen = {}
    for ring in rings:
        unique = []
        for cell in ring.hits:
            if cell not in seen:
                seen[cell] = ring
                unique.append(cell)
        ring.hits = unique
    noise = [cell for cell in noise if cell not in seen]
    noise = list(dict.fromkeys(noise))
    hits = [cell for ring in rings for cell in ring.hits] + noise
    order = rng.permutation(len(hits))
    hits = [hits[i] for i in order]
    times = [int(t) & 0xFFFF for t in
             np.rint(parameters.time_base + rng.normal(0.0, parameters.time_sigma, len(hits)))]
    return GeneratedEvent(time_ns, rings, hits, times, noise)


def generate_event(rng, parameters=FROZEN, time_ns=0.0):
    rings = []
    for _ in range(int(rng.poisson(parameters.ring_mean))):
        x, y = rng.uniform(0.0, GRID, 2)
        radius = rng.uniform(parameters.radius_low, parameters.radius_high)
        rings.append(make_ring(rng, parameters, x, y, radius))
    noise = [tuple(c) for c in rng.integers(0, GRID, (int(rng.poisson(parameters.noise_mean)), 2)).tolist()]
    return assemble(rng, parameters, time_ns, rings, noise)


def generate(count, seed, parameters=FROZEN):
    rng = np.random.default_rng(seed)
    time_ns = 0.0
    events = []
    for _ in range(count):
        time_ns += rng.exponential(1e9 / parameters.rate_hz)
        events.append(generate_event(rng, parameters, time_ns))
    return events


def summary(events):
    hits = np.array([len(e.hits) for e in events])
    rings = np.array([len(e.rings) for e in events])
    return {"events": len(events), "mean hits": hits.mean(), "mean rings": rings.mean(),
            "max hits": int(hits.max()), "over 128": int((hits > 128).sum())}
