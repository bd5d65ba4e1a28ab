"""Kerikeri-Codec reference model.

The chapter *Coding algorithm* in executable form, in plain Python. Frames are lists of
rows (numpy arrays work too), pixels are 12-bit integers, and every draw is seeded.

Frame level:

- ``config.Config(lines, offset, gain, recip, budget, cap, table)`` holds the registers,
  ``Config.default(lines)`` their reset values.
- ``codec.encode_frames(frames, config, first_frame_bit=0, drops=(), trace=None)`` returns
  the ``packets.Packet`` records of the frames in canonical order (frame, precinct,
  position, segment). A frame with fewer than ``lines`` rows, or a
  ``codec.AbortedFrame(pixels, line, column)``, is aborted. ``drops`` names blocks
  (frame index, precinct, position) to drop as the lanes would. The frame bit inverts at
  each frame that sends a packet, and a frame that sends none leaves it as it is.
- ``Packet`` has ``frame_index``, ``frame_bit``, ``precinct`` (full count; the header keeps
  it modulo 64), ``position``, ``segment``, ``last``, ``length``, ``top``, ``stop`` and
  ``payload``. ``header()`` gives the 32-bit header and ``words()`` the 16-bit output words.
- ``decoder.decode_words(words, lines)`` and ``decoder.decode_packets(packets, lines)``
  return one ``FrameDecoder`` a frame, starting one wherever the frame bit changes, with
  ``blocks`` by (precinct, position), and ``samples()`` to rebuild the quantized samples
  of a whole frame.

Block level, for unit benches (all also in ``codec``):

- ``stabilize(pixels, config)`` gives the samples of a frame or of one line.
- ``vertical(samples_frame)`` gives the precincts as (L row, H row or None), by the
  line-buffer rules; ``wavelet.VerticalWavelet`` takes one line at a time.
- ``horizontal(row)`` gives the bands ``L3``, ``H3``, ``H2`` and ``H1`` of one row.
- ``blocks_of_precinct(l_row, h_row)`` gives the 16 (or 8) blocks by position.
- ``encode_block(coefs, contexts_in, budget, cap)`` gives (bytes, stop point, top plane,
  contexts out, bins), where contexts are 32 (state, mps) pairs and bins are
  (context, bin) pairs. ``decode_block`` inverts it.
- ``pack_contexts(contexts)`` and ``unpack_contexts(words)`` convert to and from the
  eight 32-bit words of the context store.

Test frames: ``frames.flat_field(lines, mean, seed)``, ``frames.noise_frame(lines, seed)``
and ``frames.ramp_frame(lines)``.

Tables: ``python3 -m model.tables`` writes ``rtl/coder_tables.svh`` and
``rtl/stabilizer_defaults.svh``. Schedule: ``python3 -m model.schedule`` runs the slot and
lane schedule. Tests: ``python3 -m model.selftest``.
"""

from .blocks import blocks_of_precinct, top_plane
from .coder import decode_block, encode_block, initial_contexts, pack_contexts, unpack_contexts
from .config import Config
from .stabilizer import stabilize
from .wavelet import horizontal, vertical
