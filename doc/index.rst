Kangtega-ACQ documents
======================

- `Specification <specification.html>`__ gives the design, its data flow and
  cycle budget, number formats, floorplan, clocking, power and timing
  budgets.
- `Interface <interface.html>`__ gives what is seen at each port and
  register, the effect of each reset, and the outcome wherever two requests
  meet.
- `Design review <design_review.html>`__ lists the findings of the plan's
  review with their fixes and the tests that cover them.
- `Integration <integration.html>`__ gives what the receiver chip needs to
  place, supply, clock and test the block: outline, pins, supply taps,
  resets, test access, drop, power, port margins and views.
- `Releases <releases.html>`__ describes each release with its targets,
  sign-off excerpts, figures and open items, newest first.
