from .muslin import simulate

__all__ = ["simulate"]
