Event generator
---------------

The model's event generator (``model/generator.py``) produces the events from which the
ring extraction settings are chosen, the queue estimates are made and the testbench cases
are drawn. Its parameters were fixed before any threshold was tuned and are not changed to
improve a figure. A study that needs other events states its own parameters.

An event is a set of true rings and noise hits on the 64 x 64 grid. Each ring has a center
drawn uniformly over the grid in real coordinates and a radius drawn uniformly over the
range that the eight default planes cover. Its photons are placed at uniform azimuth, at
the true radius plus a Gaussian radial smear, and each photon is rounded to the nearest
cell. Photons off the grid are lost, which gives the edge-clipped rings. Rings overlap
wherever their centers happen to fall. A cell fires once per event, so a photon or noise
hit on a cell that already fired is dropped. The remaining hits are shuffled and given hit
times, and with the default channel map each hit goes to board ``y div 8`` on channel
``64 (y mod 8) + x``.

.. list-table:: Generator parameters
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - event arrivals
     - Poisson, 40 kHz
     - the tile's required sustained rate
   * - rings per event
     - Poisson, mean 3
     - the required mean of three rings per event
   * - ring center
     - uniform over [0, 64) in x and y
     - every center lies on a cell that the accumulators hold, and rings near the border
       are clipped
   * - ring radius
     - uniform over [7.5, 15.5) cells
     - the capture range of the planes for radii 8 to 15, so every plane and the gaps
       between radii are exercised
   * - photons per ring
     - Poisson, mean 1.2 x radius
     - photon yield grows with the ring length; the factor gives the required mean of
       32 hits per event together with the noise
   * - radial smear
     - Gaussian, sigma 0.25 cell
     - about the size of the cell rounding itself, so neither dominates
   * - noise hits
     - Poisson, mean 3, uniform over the grid
     - dark counts and stray hits at a tenth of the hit rate
   * - hit time
     - 0x4000 plus a Gaussian of sigma 4 units
     - well inside the default hit window

With these values a sample of 20,000 events (seed 11) has a mean of 32.7 hits and 2.99
rings per event. The mean ring keeps 9.95 hits on the grid after clipping and merging,
and half of all rings keep ten or more. One event in 20,000 exceeds the 128-hit limit.

The generator is seeded, so a run is repeated exactly by its seed. The statistics runs
use seeds from 1000 upward and the testbench cases use their own fixed seeds in
``model/cases.py``.
