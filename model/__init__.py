# Bit-exact, clock-exact reference model of fsync

from .fsync import run
from .frames import Frame, Stream, channel, clock_stimulus, length_write, scramble_writes
from .tables import scramble_states
